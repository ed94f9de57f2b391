import re
import sys

import odb

# OpenROAD's abstract gives no antenna areas, and a macro pin's areas can
# only say how much gate or diffusion there is, not which of the block's own
# metals joins it. The installed check_antennas also ignores a LAYER on these
# areas and any ANTENNAPARTIALMETALSIDEAREA (tried on a two-pin test macro).
# So every input gets a gate area of 0.06 um2, or less where the cells inside
# have less, which stands in for the block's own metal on the net. Outputs
# get no diffusion area, because the driver inside can join the pin only
# through a higher metal, and a top wire on the pin's layer then has no
# discharge path while that layer is etched.
GATE_AREA = 0.06

database_path, lef_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()

gates = {}
unconnected = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    if not net.getITerms():
        unconnected.append(bterm.getName())
        continue
    if bterm.getIoType() != "INPUT":
        continue
    gate = 0.0
    for iterm in net.getITerms():
        model = iterm.getMTerm().getDefaultAntennaModel()
        if model is not None and iterm.isInputSignal():
            gate += sum(area for area, _ in model.getGateArea())
    gates[bterm.getName()] = gate

lef = open(lef_path).read()
written = []


def annotate(match):
    gate = gates.get(match.group(2), 0.0)
    if match.group(3) != "INPUT" or gate == 0.0:
        return match.group(1)
    written.append(match.group(2))
    return match.group(1) + f"    ANTENNAGATEAREA {min(gate, GATE_AREA):.4f} ;\n"


lef = re.sub(r"(  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE SIGNAL ;\n)", annotate, lef)
open(lef_path, "w").write(lef)
print(f"gate areas on {len(written)} of {len(gates)} connected signal inputs; unconnected: {' '.join(unconnected)}")
missing = sorted(set(gates) - set(written))
if missing:
    sys.exit(f"inputs without a gate inside or without a LEF pin: {' '.join(missing)}")
