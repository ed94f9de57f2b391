import math
import sys
from collections import defaultdict, deque

import odb

# REPEATER POINTS ON ROUTED NETS
# Read by flow/vdsp_top/repeaters.tcl. For each pin over the slew limit, the
# net's routed wire is read as a graph of its points, and the path from the
# driver to that pin is cut into legs of at most SPACING um. Each cut lies on
# the routed path, outside every macro, so that a repeater there drives a
# leg that can follow the wire that was there; the pins beyond each cut go
# to its repeater. Nets routed round the congested centre run up to 3.6 mm
# between pins 0.9 mm apart (run release_l), and a buf_6 then gives 2.8 ns
# of slew at ss against 1.5 ns.
#
# usage: repeater_points.py DB VIOLATORS OUT
#   VIOLATORS: one pin a line, instance/pin as sta names it
#   OUT: one line a cut: net, cut index, x, y (dbu), then the pins beyond it;
#   OUT with _opens.txt for .tsv: one line a net whose wire misses a pin,
#   with that pin
SPACING_UM = 900.0
SHORTEST_UM = 1200.0   # a path this short is left alone
SEARCH_UM = 400.0      # how far along the path a cut may move to leave a macro
HALO_UM = 8.0


def unescape(name):
    return name.replace("\\", "")


def wire_graph(wire):
    """Points of the routed wire, keyed by (x, y), with edge lengths in dbu."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    edges = defaultdict(dict)
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH,):
            current = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = points.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            point = (x, y)
            if current is not None and current != point:
                length = abs(point[0] - current[0]) + abs(point[1] - current[1])
                edges[current][point] = length
                edges[point][current] = length
            edges.setdefault(point, {})
            points[decoder.getJunctionId()] = point
            current = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if current is not None:
                points[decoder.getJunctionId()] = current
    split_at_points(edges)
    return edges


def split_at_points(edges):
    """The router starts a path anywhere on another one, so a point that lies
    inside a segment splits it."""
    changed = True
    while changed:
        changed = False
        segments = {(a, b) for a in edges for b in edges[a] if a < b}
        for point in list(edges):
            for a, b in segments:
                if point in (a, b):
                    continue
                inside = ((a[0] == b[0] == point[0] and min(a[1], b[1]) < point[1] < max(a[1], b[1])) or
                          (a[1] == b[1] == point[1] and min(a[0], b[0]) < point[0] < max(a[0], b[0])))
                if inside:
                    del edges[a][b], edges[b][a]
                    for end in (a, b):
                        length = abs(end[0] - point[0]) + abs(end[1] - point[1])
                        edges[end][point] = length
                        edges[point][end] = length
                    changed = True
                    break
            if changed:
                break


def components(edges):
    seen = {}
    for start in edges:
        if start in seen:
            continue
        seen[start] = start
        stack = [start]
        while stack:
            node = stack.pop()
            for other in edges[node]:
                if other not in seen:
                    seen[other] = start
                    stack.append(other)
    return seen


def join_through_pins(edges, iterms, reach):
    """Pieces of wire that meet only on a pin's own shape are joined there."""
    for iterm in iterms:
        x, y = pin_point(iterm)
        group = components(edges)
        closest = {}
        for node in edges:
            distance = abs(node[0] - x) + abs(node[1] - y)
            if distance <= reach and (group[node] not in closest or distance < closest[group[node]][0]):
                closest[group[node]] = (distance, node)
        nodes = [node for _, node in closest.values()]
        for a, b in zip(nodes, nodes[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[a][b] = length
            edges[b][a] = length


def nearest(edges, x, y):
    return min(edges, key=lambda p: abs(p[0] - x) + abs(p[1] - y))


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def tree_from(edges, root):
    parent = {root: None}
    distance = {root: 0}
    queue = deque([root])
    while queue:
        node = queue.popleft()
        for other, length in edges[node].items():
            if other not in parent:
                parent[other] = node
                distance[other] = distance[node] + length
                queue.append(other)
    return parent, distance


def open_nets(block, dbu):
    """Signal nets with a standard cell pin that no point of the routed wire
    lies on (run release_l: two antenna diodes of release 1.2's top left
    apart by detailed route, which sign-off's routing and LVS find)."""
    found = []
    margin = round(0.1 * dbu)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        points = wire_graph(net.getWire())
        if not points:
            continue
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                continue
            box = iterm.getBBox()
            reached = any(box.xMin() - margin <= x <= box.xMax() + margin and
                          box.yMin() - margin <= y <= box.yMax() + margin for x, y in points)
            if not reached:
                found.append((net.getName(), f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
                break
    return found


def main():
    db_path, violators_path, out_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = HALO_UM * dbu
            macros.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    core = block.getCoreArea()

    def placeable(point):
        x, y = point
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            return False
        return not any(a <= x <= c and b <= y <= d for a, b, c, d in macros)

    opens = open_nets(block, dbu)
    with open(out_path.replace(".tsv", "_opens.txt"), "w") as out:
        for net_name, pin in opens:
            out.write(f"{net_name}\t{pin}\n")
            print(f"repeater_points: {net_name}: the routed wire does not reach {pin}")

    by_net = defaultdict(list)
    for line in open(violators_path):
        name = line.strip()
        if not name:
            continue
        instance, pin = unescape(name).rsplit("/", 1)
        inst = block.findInst(instance)
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"repeater_points: no pin {name} in {db_path}")
        if iterm.isOutputSignal():
            continue  # the driver's own pin: its loads are listed too, or the net is short
        by_net[iterm.getNet().getName()].append(iterm)

    rows = []
    skipped = []
    for net_name, loads in sorted(by_net.items()):
        net = block.findNet(net_name)
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            skipped.append(f"{net_name} (clock or supply)")
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        wire = net.getWire()
        if len(drivers) != 1 or wire is None:
            skipped.append(f"{net_name} ({len(drivers)} drivers, wire {'yes' if wire else 'none'})")
            continue
        edges = wire_graph(wire)
        join_through_pins(edges, list(net.getITerms()), 3 * dbu)
        if len(set(components(edges).values())) > 1:
            skipped.append(f"{net_name} (wire in {len(set(components(edges).values()))} pieces)")
            continue
        if len(edges) < 2:
            skipped.append(f"{net_name} (no routed points)")
            continue
        root = nearest(edges, *pin_point(drivers[0]))
        parent, distance = tree_from(edges, root)
        at = defaultdict(list)
        for iterm in net.getITerms():
            if iterm is drivers[0] or iterm.isOutputSignal():
                continue
            at[nearest(edges, *pin_point(iterm))].append(iterm)
        # The farthest listed load sets the path.
        target = max((nearest(edges, *pin_point(iterm)) for iterm in loads), key=lambda p: distance.get(p, -1))
        if target not in distance:
            skipped.append(f"{net_name} (load not reached by the wire)")
            continue
        total = distance[target]
        if total < SHORTEST_UM * dbu:
            skipped.append(f"{net_name} (path {total / dbu:.0f} um)")
            continue
        path = [target]
        while parent[path[-1]] is not None:
            path.append(parent[path[-1]])
        path.reverse()
        cuts = math.ceil(total / (SPACING_UM * dbu)) - 1
        step = total / (cuts + 1)

        def point_at(position):
            for a, b in zip(path, path[1:]):
                if distance[a] <= position <= distance[b]:
                    fraction = (position - distance[a]) / max(1, distance[b] - distance[a])
                    return (round(a[0] + (b[0] - a[0]) * fraction), round(a[1] + (b[1] - a[1]) * fraction)), b
            return path[-1], path[-1]

        children = defaultdict(list)
        for node, up in parent.items():
            if up is not None:
                children[up].append(node)

        def beyond(node):
            found = []
            stack = [node]
            while stack:
                current = stack.pop()
                found += at.get(current, [])
                stack += children[current]
            return found

        placed = []
        for index in range(1, cuts + 1):
            wanted = index * step
            choice = None
            for offset in sorted({0} | {k * 10.0 * dbu * sign for k in range(1, int(SEARCH_UM / 10) + 1) for sign in (1, -1)},
                                 key=abs):
                position = wanted + offset
                if position <= (placed[-1][0] if placed else 0) + 100 * dbu or position >= total - 100 * dbu:
                    continue
                point, far_node = point_at(position)
                if placeable(point):
                    choice = (position, point, far_node)
                    break
            if choice is None:
                skipped.append(f"{net_name} cut {index} (no placeable point within {SEARCH_UM:.0f} um)")
                continue
            placed.append(choice)
        for index, (position, point, far_node) in enumerate(placed, 1):
            pins = beyond(far_node)
            if not pins:
                continue
            names = " ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in pins)
            rows.append(f"{net_name}\t{index}\t{point[0]}\t{point[1]}\t{names}")
        print(f"repeater_points: {net_name}: path {total / dbu:.0f} um to "
              f"{loads[0].getInst().getName()}/{loads[0].getMTerm().getName()}, {len(placed)} cuts")
    with open(out_path, "w") as out:
        out.write("".join(row + "\n" for row in rows))
    for text in skipped:
        print(f"repeater_points: left alone: {text}")
    print(f"repeater_points: {len(rows)} cuts on {len({row.split(chr(9))[0] for row in rows})} nets")


main()
