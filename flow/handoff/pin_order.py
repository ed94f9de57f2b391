import re
import sys
import textwrap

import odb

PARTITION = "vdsp_quad"
EDGES = ("north", "east", "south", "west")
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")

database_path, table_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
problems = []


def um(value):
    return f"{value / units:.3f}"


def bounds(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def place(name, box, outline):
    """Edge of the outline that the shape touches, and its centre along that edge."""
    left, bottom, right, upper = box
    touching = [edge for edge, touches in zip(EDGES, (upper == outline[3], right == outline[2],
                                                      bottom == outline[1], left == outline[0])) if touches]
    if len(touching) != 1:
        problems.append(f"{name} touches {len(touching)} edges of its outline")
        return None, 0
    edge = touching[0]
    if edge in ("north", "south"):
        return edge, (left + right) / 2 - outline[0]
    return edge, (bottom + upper) / 2 - outline[1]


def split(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# TRACING AT THE TOP
# Only wires and non-inverting repeaters are followed, so a partition pin
# reached through logic is not reported.
def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def sinks(net, repeaters=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master == PARTITION:
            found.append((iterm, repeaters))
        elif REPEATER.match(master) and output_of(iterm.getInst()).getNet():
            found += sinks(output_of(iterm.getInst()).getNet(), repeaters + 1)
    return found


def driver(net, repeaters=0):
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master == PARTITION:
            return [(iterm, repeaters)]
        if REPEATER.match(master) and input_of(iterm.getInst()).getNet():
            return driver(input_of(iterm.getInst()).getNet(), repeaters + 1)
    return []


def link(index, name):
    """Base name and offset of a bus bit reached from bit index, or the whole name and None."""
    base, reached = split(name)
    if index is None or reached is None:
        return name, None
    return base, reached - index


# PINS
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                    key=lambda inst: inst.getName())
top_level = bool(partitions)
pins = []
supplies = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append(bterm.getName())
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        problems.append(f"{bterm.getName()} has {len(boxes)} shapes")
        continue
    edge, position = place(bterm.getName(), bounds(boxes[0]), bounds(die))
    base, index = split(bterm.getName())
    links = ()
    if top_level and bterm.getNet():
        net = bterm.getNet()
        reached = sinks(net) if bterm.getIoType() == "INPUT" else driver(net)
        # A reached bus bit is kept as its offset from this bit, so that a bus
        # maps onto a bus. Other pins keep their whole names.
        links = tuple(sorted(
            (iterm.getInst().getName(), *link(index, iterm.getMTerm().getName())) for iterm, _ in reached))
    pins.append(dict(name=bterm.getName(), base=base, index=index, direction=bterm.getIoType().lower(),
                     edge=edge, layer=boxes[0].getTechLayer().getName(), position=position, links=links))


# PARTITIONS AT THE TOP
placements = []
hops = []
for inst in partitions:
    outline = bounds(inst.getBBox())
    master = inst.getMaster()
    facing = []
    for own, (x, y) in (("west", (0, master.getHeight() // 2)), ("north", (master.getWidth() // 2, master.getHeight()))):
        point = odb.Point(x, y)
        inst.getTransform().apply(point)
        facing.append(place(f"{inst.getName()} own {own} edge", (point.x(), point.y()) * 2, outline)[0])
    placements.append([f"``{inst.getName()}``", inst.getOrient(), um(outline[0]), um(outline[1]), *facing])

    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        base, index = split(iterm.getMTerm().getName())
        edge, along = place(f"{inst.getName()}/{iterm.getMTerm().getName()}", bounds(iterm.getBBox()), outline)
        for sink, repeaters in sinks(iterm.getNet()):
            sink_inst = sink.getInst().getName()
            sink_name, offset = link(index, sink.getMTerm().getName())
            sink_outline = bounds(sink.getInst().getBBox())
            sink_edge, sink_along = place(f"{sink_inst}/{sink.getMTerm().getName()}", bounds(sink.getBBox()), sink_outline)
            # Positions along the edge go back to top coordinates here.
            hops.append(dict(
                name=f"{inst.getName()}/{iterm.getMTerm().getName()}", base=f"{inst.getName()}/{base}", index=index,
                edge=edge, position=along + outline[0 if edge in ("north", "south") else 1],
                sink=f"{sink_inst}/{sink_name}", offset=offset,
                sink_edge=sink_edge, sink_position=sink_along + sink_outline[0 if sink_edge in ("north", "south") else 1],
                repeaters=repeaters))

if problems:
    sys.exit("pin table not written:\n  " + "\n  ".join(problems))


# BUS RANGES
def runs(items, same):
    """Consecutive bits of one bus that agree in same, at one pitch."""
    found = []
    for item in sorted(items, key=lambda item: (item["base"], -1 if item["index"] is None else item["index"])):
        if found:
            run = found[-1]
            last = run[-1]
            step = item["position"] - last["position"]
            if (item["index"] is not None and last["index"] is not None and item["base"] == last["base"]
                    and item["index"] == last["index"] + 1 and same(item, last) and step != 0
                    and (len(run) == 1 or step == run[1]["position"] - run[0]["position"])):
                run.append(item)
                continue
        found.append([item])
    return found


def bits(base, run, offset=0):
    if offset is None or run[0]["index"] is None:
        return base
    if len(run) == 1:
        return f"{base}[{run[0]['index'] + offset}]"
    return f"{base}[{run[0]['index'] + offset}:{run[-1]['index'] + offset}]"


def span(run, key):
    if len(run) == 1:
        return um(run[0][key])
    return f"{um(run[0][key])} to {um(run[-1][key])}"


def same_pin(a, b):
    return all(a[key] == b[key] for key in ("edge", "layer", "direction", "links"))


def same_hop(a, b):
    return all(a[key] == b[key] for key in ("sink", "offset", "edge", "sink_edge"))


pin_rows = []
for run in sorted(runs(pins, same_pin), key=lambda run: (EDGES.index(run[0]["edge"]),
                                                          min(run[0]["position"], run[-1]["position"]))):
    row = [f"``{bits(run[0]['base'], run)}``", run[0]["direction"], run[0]["edge"], run[0]["layer"],
           um(run[0]["position"]), "", ""]
    if len(run) > 1:
        row[5:7] = um(run[-1]["position"]), um(abs(run[1]["position"] - run[0]["position"]))
    if top_level:
        row.append(", ".join(f"``{inst}/{bits(base, run, offset)}``" for inst, base, offset in run[0]["links"]))
    pin_rows.append(row)

hop_rows = []
for run in sorted(runs(hops, same_hop), key=lambda run: run[0]["name"]):
    hop_rows.append([f"``{bits(run[0]['base'], run)}``", run[0]["edge"], span(run, "position"),
                     f"``{bits(run[0]['sink'], run, run[0]['offset'])}``", run[0]["sink_edge"],
                     span(run, "sink_position"), str(len(run)), str(sum(1 for hop in run if hop["repeaters"]))])


# DOCUMENT
def table(headers, rows):
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule, *(line(row) for row in rows), rule, ""]


def paragraph(words):
    return [*textwrap.wrap(words, 100), ""]


name = block.getName()
title = f"{name} pins"
supply_names = ", ".join(f"``{supply}``" for supply in sorted(supplies))
text = [f".. Generated by flow/handoff/pin_order.py from {database_path}; make pin-tables writes it again.", "",
        title, "=" * len(title), ""]
text += paragraph(
    f"The die of ``{name}`` is {um(die.dx())} x {um(die.dy())} um. Its {len(pins)} signal pins are listed below in "
    f"{len(pin_rows)} rows, by edge and then by position. A position is the centre of the pin along its edge, in um "
    "from the die's lower-left corner in the level's own frame: x on the north and south edges, y on the east and "
    "west edges.")
text += paragraph(
    "A row with a bit range holds consecutive bits of one bus on one edge and layer at one pitch, and its first and "
    f"last positions belong to the bits in the order written. The supply pins ({supply_names}) are straps and are "
    "not listed.")
headers = ["Pin", "Direction", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)"]
if top_level:
    text += paragraph(
        "The last column gives the partition pins that a top pin reaches through wires and repeaters alone. A pin "
        "that reaches a partition only through logic has none.")
    headers.append("Partition pins")
text += table(headers, pin_rows)

if top_level:
    text += ["Partition placements", "--------------------", ""]
    text += paragraph(
        "The last two columns give the side of the top that each copy's own west and north edges face. The "
        "position is the lower-left corner of the placed copy.")
    text += table(["Instance", "Orientation", "x (um)", "y (um)", "Own west edge", "Own north edge"], placements)
    text += ["Partition pins joined at the top", "--------------------------------", ""]
    text += paragraph(
        "Each row gives partition output pins and the pins of another partition that they face, joined by top nets "
        "that carry only wire and repeaters. Edges are sides of each placed copy, and positions are top coordinates "
        "along those edges. The last column counts the bits that pass through at least one repeater.")
    text += table(["Driver", "Edge", "Along edge (um)", "Receiver", "Edge", "Along edge (um)", "Bits", "Repeated"],
                  hop_rows)

with open(table_path, "w") as output:
    output.write("\n".join(text))
print(f"{table_path}: {len(pins)} signal pins in {len(pin_rows)} rows"
      + (f", {len(hop_rows)} rows of partition pins joined at the top" if top_level else ""))
