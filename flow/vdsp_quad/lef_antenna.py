import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_antenna_gds import CheckError, pwl, read_rules  # noqa: E402

# The partition's abstract gets each signal pin's antenna areas from its own
# GDS: the gate and diffusion area that the pin's net joins inside the
# partition once the pin's own metal is etched (flow/check_antenna_gds.py
# --pin-areas, with layer-by-layer connectivity). A top wire lands on the
# pin's layer, so that is the first stage at which the partition's cells can
# discharge it or be charged by it. A cell that joins the pin only through a
# higher metal is left out, and a pin with no gate or diffusion at that stage
# gets no area. The installed check_antennas ignores a LAYER on these areas
# and any ANTENNAPARTIALMETALSIDEAREA (tried on a two-pin test macro), so the
# partition's own metal on the pin's layer is taken out of the gate area
# instead: the stated area is the gate less the side area of that metal over
# the layer's limit at the pin's diffusion, G - A / L(D). A top wire of side
# area T then passes check_antennas when T <= L' (G - A / L(D)), and since
# the limit L' that the top reads is at least L(D), T + A <= L' G, which is
# the rule on the merged layout at that stage. A pin whose own metal uses up
# its gate gets the least area written here, so that any top wire on it is
# repaired. The merged top's GDS antenna check measures what is left out:
# the partition's metal above the pin's layer.
LEAST_GATE = 0.0001
lef_path, areas_path, tlef_path = sys.argv[1:4]
try:
    rules = read_rules(tlef_path)
except CheckError as error:
    sys.exit(f"lef_antenna: {error}")

areas = {}
for line in open(areas_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        sys.exit(f"{areas_path}: unreadable line: {line.strip()}")
    name, layer, gate, diffusion, perimeter = fields
    areas[name] = (layer, float(gate), float(diffusion), float(perimeter))
if not areas:
    sys.exit(f"{areas_path}: no pins")

lef = open(lef_path).read()
stated = {"gate": 0, "diffusion": 0, "reduced": 0, "least": 0}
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
    layer, gate, diffusion, perimeter = areas[name]
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    if layers != {layer}:
        errors.append(f"pin {name} is on {' '.join(sorted(layers))} in the LEF and on {layer} in the GDS")
    lines = ""
    if gate > 0:
        side = [points for _, measure, points in rules.get(layer, {}).get("checks", []) if measure == "side"]
        if len(side) != 1 or not rules[layer]["thickness"]:
            errors.append(f"no side area rule and thickness for {layer} in {tlef_path}")
            return match.group(0)
        own = perimeter * rules[layer]["thickness"] / pwl(side[0], diffusion)
        stated["gate"] += 1
        stated["reduced"] += own > 0
        if gate - own < LEAST_GATE:
            stated["least"] += 1
        lines += f"    ANTENNAGATEAREA {max(gate - own, LEAST_GATE):.4f} ;\n"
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
print(f"lef_antenna: {len(seen)} signal pins, gate area on {stated['gate']} ({stated['reduced']} less their own "
      f"metal, {stated['least']} at the least), diffusion area on {stated['diffusion']}")
