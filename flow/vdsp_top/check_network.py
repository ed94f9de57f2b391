import argparse
import re
import sys

import odb

# A net tree through repeaters may be at most this much longer than the
# rectilinear spanning tree of its end pins, which no Steiner tree exceeds.
# Pin access and jogs round the strip's cells fit in the margin, and a
# detour round a partition does not.
LENGTH_FACTOR = 1.25
LENGTH_MARGIN_UM = 50.0
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


def is_repeater(inst):
    return bool(REPEATER.search(inst.getMaster().getName()))


def signal_iterms(inst, output):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        if iterm.isOutputSignal() == output:
            found.append(iterm)
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root(net):
    """Walk up through repeaters to the net that the logic drives."""
    while True:
        source = driver(net)
        if source is None or not is_repeater(source.getInst()):
            return net, source
        inputs = signal_iterms(source.getInst(), False)
        if len(inputs) != 1:
            return net, source
        net = inputs[0].getNet()


def tree(net):
    """Every net below a root through repeaters, and the leaf input pins."""
    nets, leaves, todo = [], [], [net]
    while todo:
        current = todo.pop()
        nets.append(current)
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                todo.extend(i.getNet() for i in signal_iterms(inst, True))
            else:
                leaves.append(iterm)
    return nets, leaves


def spanning_length(points):
    """Prim's tree on Manhattan distance."""
    reached = [points[0]]
    left = list(points[1:])
    total = 0.0
    while left:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), b) for a in reached for b in left))
        total += best[0]
        reached.append(best[1])
        left.remove(best[1])
    return total


def centre(iterm, dbu):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--factor", type=float, default=LENGTH_FACTOR)
    parser.add_argument("--strays", help="file for the repair buffers (named wire, max_length or rebuffer by the resizer) of each tree over the limit, a line for each tree")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    roots = {}
    for quad in ("u_quad0", "u_quad1", "u_quad2", "u_quad3"):
        inst = block.findInst(quad)
        if inst is None:
            sys.exit(f"NETWORK FAIL: no {quad}")
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not re.match(r"(broadcast|move)_data\[\d+\]$", name):
                continue
            net = iterm.getNet()
            if net is None:
                sys.exit(f"NETWORK FAIL: {quad}/{name} is open")
            top, source = root(net)
            if source is None:
                sys.exit(f"NETWORK FAIL: {quad}/{name} has no driver")
            roots[top.getName()] = (top, source)

    failures = 0
    strays = []
    print(f"{'net':40} {'pins':>4} {'spanning um':>11} {'routed um':>10} {'ratio':>6}")
    for name in sorted(roots):
        top, source = roots[name]
        nets, leaves = tree(top)
        points = [centre(source, dbu)] + [centre(leaf, dbu) for leaf in leaves]
        spread = spanning_length(points)
        routed = 0.0
        for net in nets:
            wire = net.getWire()
            if wire is None:
                sys.exit(f"NETWORK FAIL: {net.getName()} has no routed wire")
            routed += wire.getLength() / dbu
        over = routed > args.factor * spread + LENGTH_MARGIN_UM
        failures += over
        if over:
            strays.append(" ".join(driver(net).getInst().getName() for net in nets
                                   if is_repeater(driver(net).getInst())
                                   and re.match(r"(wire|max_length|rebuffer)\d+$", driver(net).getInst().getName())))
        print(f"{name:40} {len(points):4d} {spread:11.1f} {routed:10.1f} {routed / max(spread, 1.0):6.2f}"
              + ("  OVER" if over else ""))

    if args.strays:
        with open(args.strays, "w") as file:
            file.writelines(f"{name}\n" for name in strays)
    limit = f"{args.factor} x spanning tree + {LENGTH_MARGIN_UM:.0f} um"
    if failures or not roots:
        print(f"NETWORK FAIL: {failures} of {len(roots)} net trees longer than {limit}")
        sys.exit(1)
    print(f"NETWORK PASS: {len(roots)} net trees within {limit}")


main()
