import argparse
import csv
import fnmatch
import pathlib
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def budget(entries, group, direction, mode):
    # The first entry that names the port and the mode binds, as sign-off reads them.
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatch(group, entry["name"]) and key in entry:
            return float(entry[key][1])
    return None


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--budgets", type=pathlib.Path, default=pathlib.Path("signoff/vdsp_quad.toml"))
    arguments = parser.parse_args()

    entries = tomllib.loads(arguments.budgets.read_text())["timing"]["port"]
    failures = []
    sessions = {}
    boundary = []
    clock = []

    # SESSIONS
    for mode in MODES:
        for role in CORNERS:
            folder = arguments.build / mode / role
            try:
                sessions[mode, role] = read_table(folder / "session.tsv")[0]
                boundary += read_table(folder / "boundary.tsv")
                clock += read_table(folder / "clock.tsv") if mode == MODES[0] else []
            except (OSError, IndexError) as error:
                failures.append(f"{mode} {role}: no complete session ({error})")

    # Skew counts each flop at the midpoint of its early and late arrival. The
    # spread is the latest late arrival less the earliest early one.
    lines = ["mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread",
             "-----  ------------  ---------  ----------  ---------  ---------  ------  -----  -----  ------"]
    for (mode, role), row in sessions.items():
        lines.append(f"{mode:<5}  {row['corner']:<12}  {float(row['setup_wns']):9.3f}  {float(row['setup_tns']):10.3f}"
                     f"  {float(row['hold_wns']):9.3f}  {float(row['hold_tns']):9.3f}  {int(row['flops']):6d}"
                     f"  {float(row['skew']):5.3f}  {float(row['skew_limit']):5.2f}  {float(row['spread']):6.3f}")
        if float(row["setup_wns"]) < 0:
            failures.append(f"{mode} {role}: setup WNS {row['setup_wns']} ns, {row['setup_from']} to {row['setup_to']}")
        if float(row["hold_wns"]) < 0:
            failures.append(f"{mode} {role}: hold WNS {row['hold_wns']} ns, {row['hold_from']} to {row['hold_to']}")
        unchecked = (arguments.build / mode / role / "check_setup.rpt").read_text().strip()
        if unchecked:
            failures.append(f"{mode} {role}: check_setup reports {len(unchecked.splitlines())} lines")
        if float(row["skew"]) > float(row["skew_limit"]):
            failures.append(f"{mode} {role}: clock skew {row['skew']} ns over {row['skew_limit']} ns"
                            f" (arrival {row['earliest']} to {row['latest']} ns)")

    # WORST PATHS
    lines += ["", "worst paths (full reports in MODE/CORNER/setup.rpt and hold.rpt)"]
    for (mode, role), row in sessions.items():
        lines.append(f"  {mode} {row['corner']} setup {float(row['setup_wns']):.3f}: {row['setup_from']} -> {row['setup_to']}")
        lines.append(f"  {mode} {row['corner']} hold  {float(row['hold_wns']):.3f}: {row['hold_from']} -> {row['hold_to']}")

    # CLOCK ARRIVAL BY LEVEL
    lines += ["", "corner        level    flops  earliest  latest   mean  entry",
              "------------  -------  -----  --------  ------  -----  -----"]
    for row in clock:
        lines.append(f"{row['corner']:<12}  {row['level']:<7}  {int(row['flops']):5d}  {float(row['earliest']):8.3f}"
                     f"  {float(row['latest']):6.3f}  {float(row['mean']):5.3f}  {row['entry']:>5}")
    summary = "\n".join(lines)

    # PORT BUDGETS
    # Setup at the slow corner splits the cycle. Hold at the fast corner is
    # shown beside it.
    setup = {(row["mode"], row["group"], row["copy"]): row for row in boundary
             if row["check"] == "max" and row["corner"] == CORNERS["slow"]}
    hold = {(row["mode"], row["group"], row["copy"]): row for row in boundary
            if row["check"] == "min" and row["corner"] == CORNERS["fast"]}
    lines = ["mode   group           copy     dir  budget  outside  inside  setup slack  held  hold slack  setup path",
             "-----  --------------  -------  ---  ------  -------  ------  -----------  ----  ----------  ----------"]
    overruns = 0
    for key, row in setup.items():
        mode, group, copy = key
        limit = budget(entries, group, row["direction"], mode)
        outside = number(row["outside"])
        held = "-"
        if outside is not None and limit is not None:
            held = "yes" if outside <= limit else "NO"
            overruns += held == "NO"
        hold_slack = hold[key]["slack"] if key in hold else "?"
        path = "no timed path" if row["slack"] == "-" else f"{row['startpoint']} -> {row['endpoint']}"
        lines.append(f"{mode:<5}  {group:<14}  {copy:<7}  {row['direction']:<3}  "
                     f"{'-' if limit is None else f'{limit:.1f}':>6}  {row['outside']:>7}  {row['inside']:>6}  "
                     f"{row['slack']:>11}  {held:<4}  {hold_slack:>10}  {path}")
    table = "\n".join(lines)

    (arguments.build / "summary.rpt").write_text(summary + "\n")
    (arguments.build / "boundary.rpt").write_text(table + "\n")
    print(summary)
    print(f"\nport budgets: {len(setup)} rows, {overruns} over budget; table in {arguments.build / 'boundary.rpt'}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
