#!/usr/bin/env python3
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.\d+")


def move_arc(text, pin, timing_type, delta):
    """Add delta to every table value of one timing group of one pin."""
    lines = text.split("\n")
    header = f'pin ("{pin}") {{'
    starts = [number for number, line in enumerate(lines) if line.strip() == header]
    if len(starts) != 1:
        raise ValueError(f"{len(starts)} pins named {pin}")
    depth = 0
    selected = False
    in_values = False
    moved = 0
    for number in range(starts[0], len(lines)):
        stripped = lines[number].strip()
        if depth == 1 and stripped == "timing () {":
            selected = False
        if stripped == f"timing_type : {timing_type};":
            selected = True
        if selected and stripped == "values (":
            in_values = True
        elif in_values and stripped == ");":
            in_values = False
        elif in_values:
            lines[number] = NUMBER.sub(lambda value: f"{float(value[0]) + delta:.5f}", lines[number])
            moved += 1
        depth += stripped.count("{") - stripped.count("}")
        if depth == 0:
            break
    if not moved:
        raise ValueError(f"pin {pin} has no {timing_type} table")
    return "\n".join(lines), moved


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: move_arc.py VIEW PIN TIMING_TYPE DELTA_NS OUTPUT")
    view, pin, timing_type, delta, output = sys.argv[1:]
    text, moved = move_arc(Path(view).read_text(), pin, timing_type, float(delta))
    Path(output).write_text(text)
    print(f"{pin} {timing_type}: {moved} table rows moved by {float(delta):+.3f} ns")


if __name__ == "__main__":
    main()
