"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the patch."""
import argparse
import json
import re
import sys

BEGIN = "# BEGIN PATCH EXCEPTIONS (flow/eco/frozen_except.py writes this block)"
END = "# END PATCH EXCEPTIONS"


def printed(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def block(patch):
    # Sign-off's placement check does not count antenna diodes, and names
    # that match no change fail it.
    removed = sorted(printed(name) for name in patch["remove"] if not name.startswith("ANTENNA_"))
    registers = sorted(printed(cell["name"]) for cell in patch["cells"] if cell.get("clock"))
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in registers + removed]
    lines.append("]")
    lines.append(f'reason = "the patch adds {len(registers)} register(s) to the clock tree and removes '
                 f'{len(removed)} cells whose loads all moved to the new cones"')
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs instead of writing it")
    args = parser.parse_args()
    with open(args.patch) as handle:
        patch = json.load(handle)
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{args.config}: no exception block")
    new_text = pattern.sub(lambda match: block(patch), text)
    if args.check:
        if new_text != text:
            sys.exit(f"{args.config}: the [frozen] exceptions differ from {args.patch}; run flow/eco/frozen_except.py")
        print("frozen exceptions agree with the patch")
        return
    with open(args.config, "w") as handle:
        handle.write(new_text)
    print(f"wrote the exceptions of {args.patch} to {args.config}")


if __name__ == "__main__":
    main()
