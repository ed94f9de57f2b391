import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_antenna_gds import CheckError, pwl, read_rules  # noqa: E402

# The partition's abstract gets each signal pin's antenna areas from its own
# GDS (flow/check_antenna_gds.py --pin-areas, with layer-by-layer
# connectivity): at each stage from the pin's own metal up, the gate G and
# diffusion D that the pin's net joins inside the partition, and the
# perimeter of that stage's partition metal on it. A top wire lands on the
# pin's layer, so its stages start there.
#
# The installed check_antennas ignores a LAYER on these areas and any
# ANTENNAPARTIALMETALSIDEAREA (tried on a two-pin test macro), so one gate
# area and one diffusion area stand for every stage:
# - the diffusion is that of the pin's own stage, the least of all, so the
#   top never counts on a driver or diode that joins only higher up;
# - the gate is the least over the stages that join one of G - A / L, where
#   A is the side area of the partition's own metal of that stage and L the
#   stage's limit at the stage's diffusion. A top wire of side area T on
#   that metal then passes check_antennas when T <= L' (G' + g), with L' the
#   limit that the top reads and g its own gates; where L' >= L, that gives
#   T + A <= L' (G + g), the rule on the merged layout at that stage. L' is
#   smaller only where the top's net brings less diffusion than the
#   partition joins above the pin's layer. A pin whose own metal uses up its
#   gate gets the least area written here, so that any top wire on it is
#   repaired, and a pin that joins no gate at any stage gets none.
# The merged top's GDS antenna check measures all of it.
LEAST_GATE = 0.0001
lef_path, areas_path, tlef_path = sys.argv[1:4]
try:
    rules = read_rules(tlef_path)
except CheckError as error:
    sys.exit(f"lef_antenna: {error}")

stages = {}
for line in open(areas_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"{areas_path}: unreadable line: {line.strip()}")
    name, layer, stage, gate, diffusion, perimeter = fields
    stages.setdefault(name, []).append((layer, stage, float(gate), float(diffusion), float(perimeter)))
if not stages:
    sys.exit(f"{areas_path}: no pins")


def side_limit(layer):
    side = [points for _, measure, points in rules.get(layer, {}).get("checks", []) if measure == "side"]
    if len(side) != 1 or not rules[layer]["thickness"]:
        sys.exit(f"lef_antenna: no side area rule and thickness for {layer} in {tlef_path}")
    return side[0], rules[layer]["thickness"]


areas = {}
for name, rows in stages.items():
    own = [row for row in rows if row[1] == row[0]]
    if len(own) != 1:
        sys.exit(f"lef_antenna: pin {name} has no measurement at its own layer")
    layer, _, _, diffusion, _ = own[0]
    gates = []
    for _, stage, gate, stage_diffusion, perimeter in rows:
        if gate > 0:
            points, thickness = side_limit(stage)
            gates.append(gate - perimeter * thickness / pwl(points, stage_diffusion))
    areas[name] = (layer, (max(min(gates), LEAST_GATE) if gates else 0.0), diffusion,
                   bool(gates) and min(gates) < LEAST_GATE, bool(gates) and own[0][2] == 0)

lef = open(lef_path).read()
stated = {"gate": 0, "diffusion": 0, "least": 0, "higher": 0}
seen = []
errors = []


def annotate(match):
    head, name, body = match.group(1), match.group(2), match.group(3)
    if "USE SIGNAL" not in body or "ANTENNA" in body:
        if "ANTENNA" in body:
            errors.append(f"pin {name} already has antenna areas")
        return match.group(0)
    seen.append(name)
    if name not in areas:
        errors.append(f"pin {name} not measured in {areas_path}")
        return match.group(0)
    layer, gate, diffusion, least, higher = areas[name]
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    if layers != {layer}:
        errors.append(f"pin {name} is on {' '.join(sorted(layers))} in the LEF and on {layer} in the GDS")
    lines = ""
    if gate > 0:
        stated["gate"] += 1
        stated["least"] += least
        stated["higher"] += higher
        lines += f"    ANTENNAGATEAREA {gate:.4f} ;\n"
    if diffusion > 0:
        lines += f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
        stated["diffusion"] += 1
    use = re.search(r"    USE SIGNAL ;\n", body)
    return head + body[:use.end()] + lines + body[use.end():]


lef = re.sub(r"(  PIN (\S+)\n)(.*?\n  END \2\n)", annotate, lef, flags=re.S)
unmeasured = sorted(set(areas) - set(seen))
if unmeasured:
    errors.append(f"measured pins without a LEF signal pin: {' '.join(unmeasured[:10])}")
if errors:
    sys.exit("lef_antenna: " + "; ".join(errors))
open(lef_path, "w").write(lef)
print(f"lef_antenna: {len(seen)} signal pins, gate area on {stated['gate']} ({stated['higher']} joining gates only "
      f"above their own layer, {stated['least']} at the least), diffusion area on {stated['diffusion']}")
