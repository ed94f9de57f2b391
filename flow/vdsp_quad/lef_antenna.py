import re
import sys

import odb

# OpenROAD's abstract gives no antenna areas, so the top's check would pass
# long wires into the partition that break the rule in the GDS. Each pin
# gets the gate and diffusion areas of the cells on its net inside.
database_path, lef_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()

areas = {}
unconnected = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    if not net.getITerms():
        unconnected.append(bterm.getName())
        continue
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None and iterm.isInputSignal():
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    areas[bterm.getName()] = (gate, diffusion)

lef = open(lef_path).read()
written = 0


def annotate(match):
    global written
    gate, diffusion = areas.get(match.group(2), (0.0, 0.0))
    lines = ""
    if gate:
        lines += f"    ANTENNAGATEAREA {gate:.4f} ;\n"
    if diffusion:
        lines += f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
    written += bool(lines)
    return match.group(1) + lines


lef = re.sub(r"(  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n)", annotate, lef)
open(lef_path, "w").write(lef)
print(f"antenna areas on {written} of {len(areas)} connected signal pins; unconnected: {' '.join(unconnected)}")
if written != len(areas):
    sys.exit("some connected signal pins have neither gate nor diffusion area")
