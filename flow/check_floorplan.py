import argparse
import re
import sys
from pathlib import Path

import odb

# TARGETS
QUAD_UTILIZATION = 0.50
# Once placed, 45% to 60%: the outline is rounded to rows and sites, and
# placement repair adds buffers.
QUAD_UTILIZATION_BELOW = 0.05
QUAD_UTILIZATION_ABOVE = 0.10
# The outline is fixed at RTL freeze and rounded to whole rows and sites.
QUAD_START_TOLERANCE = 0.01
QUAD_ASPECT = 2.0
QUAD_LAYERS = ("met1", "met4")
QUAD_CHAINS = 2
QUAD_CORNER_SHARE = 0.25  # corner pins within this share of the edge
TOP_LAYERS = ("met1", "met5")
TOP_CHAINS = 12
PLAIN_CHANNEL = 25.0
ROW_HEIGHT = 2.72

QUAD_ORIENTATIONS = {0: "R0", 1: "MY", 2: "R180", 3: "MX"}
SRAM_ORIENTATIONS = {0: "R0", 1: "MX", 7: "R0", 6: "MX",
                     2: "MY", 3: "R180", 5: "MY", 4: "R180"}
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

ROOT = Path(__file__).resolve().parent.parent
failures = []


def report(ok, target, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {target}: {detail}")
    if not ok:
        failures.append(target)


def skip(target, detail):
    print(f"SKIP  {target}: {detail}")


def um(value):
    return value / 1000.0


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def first_number(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def setting(paths, pattern):
    """The first match of a settings line in the flow's files, or None."""
    for path in paths:
        match = re.search(pattern, path.read_text(), re.M) if path.exists() else None
        if match:
            return match.groups() if len(match.groups()) > 1 else match.group(1)
    return None


def quad_files():
    return [ROOT / "flow/vdsp_quad/config.mk"] + sorted((ROOT / "flow/vdsp_quad").glob("*.tcl"))


def routing_setting(paths):
    """Signal routing layers from set_routing_layers or ORFS variables; the platform's met1 to met5 otherwise."""
    found = setting(paths, r"^\s*set_routing_layers\b.*-signal\s+\$?\{?(\w+)\}?-\$?\{?(\w+)\}?")
    if found:
        return tuple(found)
    return (setting(paths, r"^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)") or "met1",
            setting(paths, r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)") or "met5")


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or "tapvpwrvgnd" in master.getName()


# UTILIZATION AND OUTLINE
def cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def core_area(block):
    core = box(block.getCoreArea())
    return (core[2] - core[0]) * (core[3] - core[1])


# The floorplan database holds the synthesized cells with their scan flops
# and the taps, before placement adds any buffer.
def check_quad_start(start):
    db = odb.dbDatabase.create() if start and Path(start).is_file() else None
    if db is None or odb.read_db(db, start) is None or db.getChip() is None:
        report(False, "starting utilization", f"no floorplan database to read ({start})")
        return
    block = db.getChip().getBlock()
    utilization = cell_area(block) / core_area(block)
    report(abs(utilization - QUAD_UTILIZATION) <= QUAD_START_TOLERANCE, "starting utilization",
           f"{utilization:.2%} of the core at the floorplan ({um(um(cell_area(block))):,.0f} um2 of cells, taps excluded, "
           f"in {um(um(core_area(block))):,.0f} um2), target {QUAD_UTILIZATION:.0%} within {QUAD_START_TOLERANCE * 100:.0f} point")


def check_quad_outline(block):
    die = box(block.getDieArea())
    utilization = cell_area(block) / core_area(block)
    low = QUAD_UTILIZATION - QUAD_UTILIZATION_BELOW
    high = QUAD_UTILIZATION + QUAD_UTILIZATION_ABOVE
    report(low <= utilization <= high, "utilization",
           f"{utilization:.1%} of the core, allowed {low:.0%} to {high:.0%}")
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    aspect = max(width, height) / min(width, height)
    report(aspect <= QUAD_ASPECT, "aspect", f"{width:.2f} x {height:.2f} um, {aspect:.2f}:1, at most {QUAD_ASPECT:.0f}:1")


def check_top_outline(block):
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    report(abs(width - height) < 0.001, "square die", f"{width:.2f} x {height:.2f} um")
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    report(abs(core_width - core_height) <= ROW_HEIGHT, "square core",
           f"{core_width:.2f} x {core_height:.2f} um, within one row ({ROW_HEIGHT} um)")
    free = (core[2] - core[0]) * (core[3] - core[1])
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            free -= inst.getMaster().getWidth() * inst.getMaster().getHeight()
    print(f"NOTE  utilization: {cell_area(block) / free:.1%} of the core outside macros (keep-out counted as free)")


# KEEP-OUT
def keepout_box(block):
    die = box(block.getDieArea())
    side = die[2] - die[0]
    edge = die[2] - round(0.25 * side + 20000)
    return (edge, edge, die[2], die[3])


# The Python API has no shape iterator for routed wires (dbWireShapeItr),
# so the shapes are read path by path.
def wire_path_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            shapes.append(shape.shape)
    return shapes


def wire_shapes(wire):
    return [box(shape) for shape in wire_path_shapes(wire)]


def check_keepout(block):
    keepout = keepout_box(block)
    tech_layers = {layer.getName() for layer in block.getTech().getLayers()}
    found = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box(inst.getBBox()), keepout):
            found.append(f"cell {inst.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box(shape), keepout):
                    found.append(f"strap of {net.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and any(overlaps(shape, keepout) for shape in wire_shapes(wire)):
            found.append(f"wire of {net.getName()}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            if any(overlaps(box(shape), keepout) for shape in pin.getBoxes()):
                found.append(f"pin {bterm.getName()}")
    detail = f"{um(keepout[2] - keepout[0]):.2f} um square from ({um(keepout[0]):.2f}, {um(keepout[1]):.2f})"
    report(not found, "keep-out clean", detail + ("" if not found else f"; {len(found)} objects, first {found[:3]}"))

    hard = any(not blockage.isSoft() and box(blockage.getBBox()) == keepout for blockage in block.getBlockages())
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if box(obstruction.getBBox()) == keepout}
    wanted = {f"met{n}" for n in range(1, 6)} & tech_layers
    report(hard and wanted <= blocked, "keep-out blockages",
           f"placement {'hard' if hard else 'missing'}, routing on {sorted(blocked) or 'none'}")
    return keepout


# MACROS
def macros(block, master):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master:
            found[first_number(inst.getName())] = inst
    return found


def check_orientations(block):
    quads = macros(block, "vdsp_quad")
    srams = macros(block, SRAM_MASTER)
    for name, placed, wanted in (("partitions", quads, QUAD_ORIENTATIONS), ("SRAMs", srams, SRAM_ORIENTATIONS)):
        wrong = [f"{placed[i].getName()} {placed[i].getOrient()} for {wanted[i]}"
                 for i in sorted(placed) if wanted.get(i) != placed[i].getOrient()]
        missing = sorted(set(wanted) - set(placed))
        report(not wrong and not missing, f"{name} orientation",
               f"{len(placed)} placed" + (f"; wrong {wrong}" if wrong else "") + (f"; missing {missing}" if missing else ""))
    return quads, srams


def check_cluster(block, quads):
    if sorted(quads) != [0, 1, 2, 3]:
        report(False, "plain channels", f"partitions found: {sorted(quads)}")
        return
    b = {i: box(quads[i].getBBox()) for i in quads}
    vertical = min(b[1][0], b[2][0]) - max(b[0][2], b[3][2])
    horizontal = min(b[2][1], b[3][1]) - max(b[0][3], b[1][3])
    placed = b[0][0] < b[1][0] and b[0][1] < b[3][1] and b[1][1] < b[2][1] and b[3][0] < b[2][0]
    strip = (max(b[0][0], b[3][0]), max(b[0][3], b[1][3]), min(b[1][2], b[2][2]), min(b[2][1], b[3][1]))
    rows = [box(row.getBBox()) for row in block.getRows() if overlaps(box(row.getBBox()), strip)]
    region = block.findRegion("network")

    # The horizontal channel holds the network, with rows along its whole
    # length in the network region, so it is not a plain channel. Without
    # such rows it is one.
    levels = {}
    for shape in rows:
        levels[shape[1]] = levels.get(shape[1], 0) + min(shape[2], strip[2]) - max(shape[0], strip[0])
    length = strip[2] - strip[0]
    covered = bool(levels) and max(levels.values()) >= 0.9 * length
    logic_strip = covered and region is not None
    ok = placed and 0 <= um(vertical) <= PLAIN_CHANNEL and (logic_strip or 0 <= um(horizontal) <= PLAIN_CHANNEL)
    report(ok, "plain channels", f"{um(vertical):.2f} um across, at most {PLAIN_CHANNEL}; "
           + (f"the strip ({um(horizontal):.2f} um) holds the network region" if logic_strip else f"{um(horizontal):.2f} um along")
           + ("" if placed else "; partitions not in the 2 x 2 order"))
    report(horizontal > 0 and len(rows) > 0 and region is not None, "network strip",
           f"{um(horizontal):.2f} um between the upper and lower partitions, {len(levels)} row levels, "
           + ("network region present" if region is not None else "no network region"))


def check_columns(srams, keepout):
    east = [box(srams[i].getBBox()) for i in (2, 3, 5, 4) if i in srams]
    if len(east) < 2:
        report(False, "east column under the keep-out", "east SRAMs missing")
        return
    tops = sorted(shape[3] for shape in east)
    channel = min(east[i + 1][1] - east[i][3] for i in range(len(east) - 1))
    top = tops[-1] + channel
    report(top <= keepout[1], "east column under the keep-out",
           f"column top {um(top):.2f} um with its channel, keep-out edge {um(keepout[1]):.2f} um")


# PINS
def edge_of(block, bterm):
    die = box(block.getDieArea())
    shape = box(bterm.getBBox())
    sides = []
    if shape[0] <= die[0]:
        sides.append("west")
    if shape[2] >= die[2]:
        sides.append("east")
    if shape[1] <= die[1]:
        sides.append("south")
    if shape[3] >= die[3]:
        sides.append("north")
    return sides, shape


def pin_rule(block, rules, target):
    bad = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pattern, test in rules:
            if re.fullmatch(pattern, bterm.getName()):
                count += 1
                sides, shape = edge_of(block, bterm)
                if not bterm.getBPins() or not test(sides, shape):
                    bad.append(f"{bterm.getName()} on {sides or 'no edge'}")
                break
    report(not bad and count > 0, target, f"{count} pins" + (f"; wrong {bad[:4]}" if bad else ""))


def check_top_pins(block, srams, quads):
    def between(low, high):
        return lambda sides, shape: "east" in sides and low <= shape[1] and shape[3] <= high
    west_band = None
    if 6 in srams:
        band_floor = box(srams[6].getBBox())[3]
        west_band = lambda sides, shape: "west" in sides and shape[1] >= band_floor
    pin_rule(block, [(r"s_axis_.*", west_band or (lambda sides, shape: False))], "s_axis pins on the top band's west edge")
    if 3 in srams and 5 in srams:
        low, high = box(srams[3].getBBox())[3], box(srams[5].getBBox())[1]
        pin_rule(block, [(r"m_axis_.*", between(low, high))], "m_axis pins beside the east store channel")
    else:
        report(False, "m_axis pins beside the east store channel", "SRAM3 or SRAM5 missing")
    if sorted(quads) == [0, 1, 2, 3]:
        left = max(box(quads[0].getBBox())[2], box(quads[3].getBBox())[2])
        right = min(box(quads[1].getBBox())[0], box(quads[2].getBBox())[0])
        below = lambda sides, shape: "south" in sides and left - 20000 <= shape[0] and shape[2] <= right + 20000
        pin_rule(block, [(r"clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", below)],
                 "clock, reset and scan pins below the cluster's channel (20 um either side)")


def check_quad_pins(block):
    die = box(block.getDieArea())
    reach_x = QUAD_CORNER_SHARE * (die[2] - die[0])
    reach_y = QUAD_CORNER_SHARE * (die[3] - die[1])
    north = lambda sides, shape: "north" in sides and shape[0] >= die[2] - reach_x
    east = lambda sides, shape: "east" in sides and shape[1] >= die[3] - reach_y
    pin_rule(block, [(r"broadcast_data\[\d+\]|move_data\[\d+\]", north),
                     (r"clk|ring_in\[\d+\]|ring_out\[\d+\]", lambda sides, shape: north(sides, shape) or east(sides, shape))],
             f"clock, ring, broadcast and move_data pins at the north-east corner (within {QUAD_CORNER_SHARE:.0%} of an edge)")
    pin_rule(block, [(r"(?!clk$|ring_in\[|ring_out\[|broadcast_data\[|move_data\[).*",
                      lambda sides, shape: "west" in sides)],
             "other partition pins on the west edge")


# ROUTING LAYERS
def check_layers(block, allowed, source):
    low, high = (LAYER_ORDER.index(name) for name in allowed)
    configured = (source[0], source[1])
    report(configured == allowed, "routing layers set", f"{configured[0]} to {configured[1]} in the flow, "
           f"target {allowed[0]} to {allowed[1]}")
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and LAYER_ORDER.index(shape.getTechLayer().getName()) > high:
                    above.add(shape.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire_path_shapes(wire):
                if not shape.isVia() and LAYER_ORDER.index(shape.getTechLayer().getName()) > high:
                    above.add(shape.getTechLayer().getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and LAYER_ORDER.index(layer.getName()) > high:
                    above.add(layer.getName())
    report(not above, "routing layers used", f"nothing above {allowed[1]}" if not above else f"shapes on {sorted(above)}")


# SCAN CHAINS
def root_driver(net):
    """The instance behind a net's chain of buffers, or None for an undriven net."""
    for _ in range(100):
        if net is None:
            return None
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.search(r"__(buf|clkbuf)_", inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def next_nets(net):
    """Nets one scan step on: a scan flop's Q first, then buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        following = None
        if pin == "SCD":
            following = (0, inst.findITerm("Q"))
        elif master == "vdsp_quad" and pin.startswith("scan_in"):
            following = (0, inst.findITerm(pin.replace("scan_in", "scan_out")))
        elif re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master):
            following = (1, inst.findITerm("X"))
        if following is not None and following[1] is not None and following[1].getNet() is not None:
            found.append((following[0], following[1].getNet()))
    return [net for _, net in sorted(found, key=lambda item: item[0])]


def reaches_scan_out(start):
    """Whether a scan path leads from this net to a scan_out port."""
    stack, seen = [start], set()
    while stack and len(seen) < 200000:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(re.fullmatch(r"scan_out(\[\d+\])?", out.getName()) for out in net.getBTerms()):
            return True
        stack.extend(reversed(next_nets(net)))
    return False


def scan_chains(block):
    """Chains that run from a scan_in port to a scan_out port, through scan
    flops (SCD to Q), buffers and, at the top, a partition's scan pins."""
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    if not flops:
        return None
    complete = 0
    for bterm in block.getBTerms():
        if re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            complete += reaches_scan_out(bterm.getNet())
    return complete


def check_scan(block, wanted, require):
    chains = scan_chains(block)
    if chains is None:
        if require:
            report(False, "scan chains", "no scan flop at this level")
        else:
            skip("scan chains", f"no scan flop at this level yet; {wanted} chains once inserted")
        return
    report(chains == wanted, "scan chains", f"{chains} complete from scan_in to scan_out, target {wanted}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed vdsp_quad or vdsp_top database against its floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("--require-scan", action="store_true", help="fail a level that has no scan flop yet")
    parser.add_argument("--start", help="the partition's floorplan database, for its starting utilization")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        print(f"FAIL  database: {args.odb} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"FAIL  database: can't read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    name = block.getName()
    print(f"{name} from {args.odb}")

    if name == "vdsp_quad":
        check_quad_start(args.start)
        check_quad_outline(block)
        check_quad_pins(block)
        check_layers(block, QUAD_LAYERS, routing_setting(quad_files()))
        check_scan(block, QUAD_CHAINS, args.require_scan)
    elif name == "vdsp_top":
        check_top_outline(block)
        keepout = check_keepout(block)
        quads, srams = check_orientations(block)
        check_cluster(block, quads)
        check_columns(srams, keepout)
        check_top_pins(block, srams, quads)
        check_layers(block, TOP_LAYERS, routing_setting(sorted((ROOT / "flow/vdsp_top").glob("*.tcl"))))
        check_scan(block, TOP_CHAINS, args.require_scan)
    else:
        print(f"FAIL  design: {name} is neither vdsp_quad nor vdsp_top")
        sys.exit(1)

    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} targets missed: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN PASS")


main()
