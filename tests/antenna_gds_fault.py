import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow/check_antenna_gds.py"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"

# HAND FIGURES
# The buf_1 input poly is 0.15 um long over the nfet (0.52 um wide) and the
# pfet (0.79 um), and the diode_2 diffusion is 0.63 x 0.69 um.
GATE = 0.15 * (0.52 + 0.79)
DIODE = 0.63 * 0.69
THICKNESS = {"met1": 0.35, "met3": 0.8, "met4": 0.8}
WIRE_WIDTH = 0.3
STRAP = (0.075, 3.66, 0.4)  # diode strap from x to x, and its width


def side_ratio(length, width=WIRE_WIDTH, layer="met3"):
    return 2 * (length + width) * THICKNESS[layer] / GATE


def strap_ratio(layer):
    return side_ratio(STRAP[1] - STRAP[0], STRAP[2], layer)


def metal_limit(diffusion):
    if diffusion <= 0.0125:
        return 400.0
    if diffusion <= 0.0225:
        return 400 + (diffusion - 0.0125) * (2609 - 400) / 0.01
    return 2609 + (diffusion - 0.0225) * (11600 - 2609) / (22.5 - 0.0225)


# name: met3 wire length, layer where the diode joins, wire split into a
# subcell, expected exit status, figures by hand
CASES = {
    "long_wire": (100.0, None, False, 1, [("met3", side_ratio(100.0), metal_limit(0))]),
    "diode_met1": (300.0, "met1", False, 0, [("met3", side_ratio(300.0), metal_limit(DIODE)),
                                             ("met1", strap_ratio("met1"), metal_limit(DIODE))]),
    "diode_met4": (300.0, "met4", False, 1, [("met3", side_ratio(300.0), metal_limit(0)),
                                             ("met4", strap_ratio("met4"), metal_limit(DIODE))]),
    "short_wire": (20.0, None, False, 0, [("met3", side_ratio(20.0), metal_limit(0))]),
    "split_wire": (100.0, None, True, 1, [("met3", side_ratio(100.0), metal_limit(0))]),
}

# LAYOUT
LAYERS = {"mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
          "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}
CUT_SIZE = {"mcon": 0.17, "via": 0.15, "via2": 0.2, "via3": 0.2}
STACK = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
PIN_A = (0.275, 1.17)  # centre of buf_1 A on li1
DIODE_X = 3.0
DIODE_PIN = (DIODE_X + 0.46, 1.17)


def square(cell, layout, layer, centre, size):
    x, y = centre
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def stack(cell, layout, centre, up_to, without=()):
    for layer in STACK[:STACK.index(up_to) + 1]:
        if layer not in without:
            square(cell, layout, layer, centre, CUT_SIZE.get(layer, 0.4))


def write_case(path, length, diode, split):
    layout = db.Layout()
    layout.read(str(CELLS))
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell("sky130_fd_sc_hd__buf_1").cell_index(), db.DTrans(0, 0)))
    x, y = PIN_A
    # The wire's end is the buf's met3 landing, so its side area is the
    # plain rectangle's. It runs away from the diode, which joins only where
    # the case says.
    stack(top, layout, PIN_A, "met4" if diode == "met4" else "met3", without=("met3",))
    half = WIRE_WIDTH / 2
    wire = db.DBox(x + half - length, y - half, x + half, y + half)
    met3 = layout.layer(*LAYERS["met3"])
    if split:
        # Two overlapping halves, one in a subcell, must merge to the one wire.
        child = layout.create_cell("antenna_wire")
        child.shapes(met3).insert(db.DBox(wire.left, wire.bottom, wire.center().x + 1, wire.top))
        top.shapes(met3).insert(db.DBox(wire.center().x - 1, wire.bottom, wire.right, wire.top))
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans()))
    else:
        top.shapes(met3).insert(wire)

    # A labelled met3 pin at the wire's far end, inside the wire, which
    # --pin-areas measures at the met3 stage.
    pins = layout.layer(LAYERS["met3"][0], 16)
    top.shapes(pins).insert(db.DBox(wire.left, wire.bottom, wire.left + 0.3, wire.top))
    top.shapes(layout.layer(LAYERS["met3"][0], 5)).insert(db.DText("P", wire.left + 0.15, y))

    if diode:
        top.insert(db.DCellInstArray(layout.cell("sky130_fd_sc_hd__diode_2").cell_index(), db.DTrans(DIODE_X, 0)))
        stack(top, layout, DIODE_PIN, diode)
        strap = layout.layer(*LAYERS[diode])
        top.shapes(strap).insert(db.DBox(STRAP[0], y - STRAP[2] / 2, STRAP[1], y + STRAP[2] / 2))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(path), options)


# RUN
def figures(output):
    found = {}
    for layer, ratio, limit in re.findall(r"^(\w+): \d+ nets, \d+ violations, worst ([\d.]+) against ([\d.]+)",
                                          output, re.M):
        found[layer] = (float(ratio), float(limit))
    return found


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, (length, diode, split, expected, wanted) in CASES.items():
        gds = folder / f"{name}.gds"
        report = folder / f"{name}.rpt"
        write_case(gds, length, diode, split)
        report.unlink(missing_ok=True)
        areas = folder / f"{name}.tsv"
        areas.unlink(missing_ok=True)
        run = subprocess.run([sys.executable, str(CHECK), str(gds), "--threads", "1", "--report", str(report),
                              "--pin-areas", str(areas)], capture_output=True, text=True)
        found = figures(run.stdout)
        problems = []
        if run.returncode != expected:
            problems.append(f"exit {run.returncode}, expected {expected}")
        for layer, ratio, limit in wanted:
            got = found.get(layer)
            if got is None or abs(got[0] - ratio) > 0.1 or abs(got[1] - limit) > 0.1:
                problems.append(f"{layer} worst {got}, hand figure {ratio:.1f} against {limit:.1f}")
        flagged = sorted({text.split()[0] for text in report.read_text().splitlines()}) if report.exists() else []
        if flagged != (["met3"] if expected else []):
            problems.append(f"violations on {flagged or 'no layer'}")
        if run.returncode == 2:
            problems.append(run.stderr.strip())
        # The pin's net at the met3 stage: the buf's gate, the diode only
        # where it joins below met3, and the wire's perimeter.
        pin_wanted = (GATE, DIODE if diode == "met1" else 0.0, 2 * (length + WIRE_WIDTH))
        rows = [line.split("\t") for line in areas.read_text().splitlines()
                if not line.startswith("#") and line.split("\t")[2:3] == ["met3"]] if areas.exists() else []
        pin_got = tuple(float(v) for v in rows[0][3:6]) if len(rows) == 1 and rows[0][:2] == ["P", "met3"] else None
        if pin_got is None or any(abs(a - b) > 0.001 * max(1.0, b) for a, b in zip(pin_got, pin_wanted)):
            problems.append(f"pin P areas {pin_got}, hand figures {tuple(round(v, 4) for v in pin_wanted)}")
        # Where the diode joins on met4, the met4 stage has it, with the
        # strap's perimeter.
        if diode == "met4":
            upper = [line.split("\t") for line in areas.read_text().splitlines()
                     if line.split("\t")[:3] == ["P", "met3", "met4"]] if areas.exists() else []
            upper_got = tuple(float(v) for v in upper[0][3:6]) if len(upper) == 1 else None
            upper_wanted = (GATE, DIODE, 2 * (STRAP[1] - STRAP[0] + STRAP[2]))
            if upper_got is None or any(abs(a - b) > 0.001 * max(1.0, b) for a, b in zip(upper_got, upper_wanted)):
                problems.append(f"pin P at met4 {upper_got}, hand figures {tuple(round(v, 4) for v in upper_wanted)}")
        verdict = "FAIL" if problems else "PASS"
        compared = ", ".join(f"{layer} {ratio:.1f} against {limit:.1f} by hand, {found.get(layer, ('-', '-'))[0]} "
                             f"against {found.get(layer, ('-', '-'))[1]} by the check" for layer, ratio, limit in wanted)
        print(f"{verdict}  {name}: exit {run.returncode}, {compared}{'; ' + '; '.join(problems) if problems else ''}")
        passed += not problems
        failed += bool(problems)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
