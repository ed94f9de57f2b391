#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def worst_by_group(folder, table):
    """Worst slack over the rows of each check and group of one session."""
    path = folder / table
    if not (folder / "session.tsv").exists() or not path.exists():
        raise RuntimeError(f"{folder} has no whole session")
    worst = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["check"], row["group"])
            slack = None if row["slack"] == "-" else float(row["slack"])
            if key not in worst:
                worst[key] = slack
            elif slack is not None and (worst[key] is None or slack < worst[key]):
                worst[key] = slack
    if not worst:
        raise RuntimeError(f"{path} has no groups")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", type=Path)
    parser.add_argument("views", type=Path)
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--table", default="boundary.tsv", help="the table that each session folder holds")
    parser.add_argument("--names", nargs=2, default=["flat", "views"], metavar=("REFERENCE", "VIEWS"))
    parser.add_argument("--title", default="VIEWS AGAINST FLAT")
    arguments = parser.parse_args()
    reference, view = arguments.names
    difference_name = f"{view}-{reference}"

    lines = [f"{'mode':<5}  {'corner':<5}  {'check':<5}  {'group':<14}  {reference:>8}  {view:>8}  {difference_name:>10}  agrees"]
    failures = []
    for mode, corner in SESSIONS:
        try:
            flat = worst_by_group(arguments.flat / mode / corner, arguments.table)
            views = worst_by_group(arguments.views / mode / corner, arguments.table)
        except RuntimeError as error:
            failures.append(str(error))
            continue
        for key in sorted(set(flat) | set(views)):
            check, group = key
            flat_slack = flat.get(key)
            view_slack = views.get(key)
            if flat_slack is None and view_slack is None:
                lines.append(f"{mode:<5}  {corner:<5}  {check:<5}  {group:<14}  {'-':>8}  {'-':>8}  {'-':>10}  no timed path")
                continue
            if flat_slack is None or view_slack is None:
                failures.append(f"{mode} {corner} {check} {group}: timed in one session only")
                lines.append(f"{mode:<5}  {corner:<5}  {check:<5}  {group:<14}  {flat_slack!s:>8}  {view_slack!s:>8}  {'-':>10}  NO")
                continue
            difference = view_slack - flat_slack
            agrees = abs(difference) <= arguments.tolerance
            if not agrees:
                failures.append(f"{mode} {corner} {check} {group}: {view} {view_slack:+.3f} against {reference} {flat_slack:+.3f} ns")
            lines.append(f"{mode:<5}  {corner:<5}  {check:<5}  {group:<14}  {flat_slack:>8.3f}  {view_slack:>8.3f}  "
                         f"{difference:>+10.3f}  {'yes' if agrees else 'NO'}")

    table = "\n".join(lines)
    (arguments.views / "compare.rpt").write_text(table + "\n")
    print(table)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{arguments.title} (within {arguments.tolerance} ns) " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
