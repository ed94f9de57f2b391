import argparse
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# LAYERS
DRAWING = {
    "diff": (65, 20),
    "poly": (66, 20),
    "licon1": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (236, 0)  # placement outline of the kit's std cells

# Each stage adds its cut and metal to the connectivity of the stage below.
STAGES = [("li1", "licon1"), ("met1", "mcon"), ("met2", "via"),
          ("met3", "via2"), ("met4", "via3"), ("met5", "via4")]
BASE_LAYERS = ("diff", "poly", "licon1", "li1", "mcon", "met1")
METALS = [metal for metal, _ in STAGES]
STD_CELL_PREFIX = "sky130_fd_sc_hd__"
SHOWN = 20


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Process antenna check of a final GDS against the technology LEF's rules.")
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell (default: the layout's single top cell)")
    parser.add_argument("--tlef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="every violation, one a line")
    parser.add_argument("--def", dest="def_file", help="DEF of the top cell, to name instances and pins")
    parser.add_argument("--power-pins", default="VDD VSS VPWR VGND", help="pins not measured for --pin-areas")
    parser.add_argument("--pin-areas", help="write, for each pin of the top cell and each stage from its own "
                                            "metal up, the gate and diffusion area that its net joins")
    return parser.parse_args()


# TECHNOLOGY LEF
def read_pwl(statement):
    points = [(float(x), float(y)) for x, y in
              re.findall(r"\(\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s*\)", statement)]
    if not points or any(b[0] <= a[0] for a, b in zip(points, points[1:])):
        raise CheckError(f"unreadable PWL: {statement.strip()}")
    return points


def read_rules(path):
    if not Path(path).is_file():
        raise CheckError(f"technology LEF {path} not found")
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    rules = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = thickness = model = None
        limits = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "THICKNESS":
                thickness = float(words[1])
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif words[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO") and words[1:2] == ["PWL"]:
                measure = "side" if "SIDE" in words[0] else "area"
                if measure in limits:
                    raise CheckError(f"layer {name}: {words[0]} given twice")
                limits[measure] = read_pwl(statement)
            elif "ANTENNA" in statement.upper():
                raise CheckError(f"layer {name}: antenna statement not understood: {' '.join(words)}")
        if not limits:
            continue
        if model not in (None, "OXIDE1"):
            raise CheckError(f"layer {name}: ANTENNAMODEL {model} is not handled (gates are all OXIDE1)")
        if name not in DRAWING:
            raise CheckError(f"layer {name} has antenna rules but no GDS layer here")
        if kind == "CUT" and "side" in limits:
            raise CheckError(f"cut layer {name} has a side area rule")
        if "side" in limits and not thickness:
            raise CheckError(f"layer {name} has a side area rule but no THICKNESS")
        if kind == "CUT":
            checks = [(name, "cut", limits["area"])]
        else:
            checks = [(name if measure == "side" else f"{name} area", measure, points)
                      for measure, points in limits.items()]
        rules[name] = {"thickness": thickness, "checks": checks}
    if not rules:
        raise CheckError(f"no antenna rules found in {path}")
    return rules


def pwl(points, x):
    # Past the last point the last segment is extended, as OpenROAD's
    # antenna checker does.
    if x <= points[0][0] or len(points) == 1:
        return points[0][1]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x < x2:
            break
    return y1 + (x - x1) * (y2 - y1) / (x2 - x1)


# HIERARCHY
def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"cell {name} not in the GDS")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top cells ({' '.join(c.name for c in tops[:5])}), give --cell")
    return tops[0]


class Placement:
    """One placement of every cell in the top, and the top's children that hold it."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top.cell_index()
        self.transforms = {self.top: db.ICplxTrans()}
        self.blocks = {self.top: {top.name}}

    def transform(self, index):
        if index not in self.transforms:
            parent = next(self.layout.cell(index).each_parent_inst())
            self.transforms[index] = self.transform(parent.parent_cell_index()) * parent.child_inst().cplx_trans
        return self.transforms[index]

    def block(self, index):
        if index not in self.blocks:
            cell = self.layout.cell(index)
            found = set()
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() == self.top and not cell.name.startswith(STD_CELL_PREFIX):
                    found.add(cell.name)
                else:
                    found |= self.block(parent.parent_cell_index())
            self.blocks[index] = found
        return self.blocks[index]


# DEF NAMES
class DefNames:
    def __init__(self, path, layout):
        text = Path(path).read_text()
        design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        components = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (design and units and components):
            raise CheckError(f"{path} has no DESIGN, UNITS or COMPONENTS")
        self.design = design.group(1)
        units = float(units.group(1))
        self.layout = layout
        self.at = {}
        components = components.group(1)
        for name, master, x, y in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
            self.at[(master, round(int(x) / units, 3), round(int(y) / units, 3))] = name
        self.nets = {}
        nets = re.search(r"^NETS\b(.*?)^END NETS", text, re.M | re.S)
        for block in (re.split(r"\n\s*-\s+", nets.group(1)) if nets else []):
            head = block.split("+", 1)[0].split()
            if not head:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[1:])):
                self.nets[(instance, pin)] = head[0]

    def instance(self, master, trans):
        cell = self.layout.cell(master)
        if cell is None:
            return None
        index = self.layout.find_layer(*BOUNDARY)
        outline = cell.dbbox_per_layer(index) if index is not None else cell.dbbox()
        corner = (trans * outline).p1
        return self.at.get((master, round(corner.x, 3), round(corner.y, 3)))


# PIN AND LABEL DATATYPES
def undrawn_metal(layout, top, threads):
    """Polygons on a metal's pin or label datatype that its drawing datatype does not cover."""
    store = db.DeepShapeStore()
    store.threads = threads
    found = []
    for name in METALS:
        number, datatype = DRAWING[name]
        drawing = layout.find_layer(number, datatype)
        for other in (PIN_DATATYPE, LABEL_DATATYPE):
            index = layout.find_layer(number, other)
            if index is None:
                continue
            shapes = db.Region(layout.begin_shapes(top, index), store)
            if drawing is not None:
                shapes -= db.Region(layout.begin_shapes(top, drawing), store)
            if shapes.is_empty():
                continue
            iterator, trans = shapes.begin_shapes_rec()
            cells = {}
            while not iterator.at_end():
                area = (trans * iterator.trans() * iterator.shape().polygon).area() * layout.dbu ** 2
                cells[iterator.cell().name] = cells.get(iterator.cell().name, 0.0) + area
                iterator.next()
            found.append((f"{name} {number}/{other}", cells))
    return found


# CHECK
def main():
    args = arguments()
    started = time.time()
    rules = read_rules(args.tlef)

    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.cell)
    dbu = layout.dbu

    present = {}
    for name, (number, datatype) in DRAWING.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not layout.begin_shapes(top, index).at_end():
            present[name] = index
    missing = [name for name in BASE_LAYERS if name not in present]
    if missing:
        raise CheckError(f"no shapes on {' '.join(missing)} under {top.name}")
    stages = []
    for position, (metal, cut) in enumerate(STAGES):
        if metal in present and cut in present and len(stages) == position:
            stages.append((metal, cut))
        elif metal in present or cut in present:
            raise CheckError(f"{metal} and {cut} must both have shapes, as must every layer below them")
    unchecked = [name for name in rules if all(name not in stage for stage in stages)]

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads
    regions = {name: l2n.make_polygon_layer(index, name) for name, index in present.items()}

    # Pin shapes count as metal here, as the mask must have them; the flow
    # draws them (flow/draw_pins.py), and flow/check_pin_contact.py reports
    # any pin shape that is not drawn.
    pin_regions = {}
    for name in METALS:
        pin_index = layout.find_layer(DRAWING[name][0], PIN_DATATYPE)
        if name in regions and pin_index is not None:
            pin_regions[name] = l2n.make_polygon_layer(pin_index, f"{name}_pin")
            regions[name] = regions[name] + pin_regions[name]
            l2n.register(regions[name], f"{name}_with_pins")
    pin_names = top_pin_names(layout, top) if args.pin_areas else {}
    if args.pin_areas and not pin_names:
        raise CheckError(f"--pin-areas: no labelled pin shapes in {top.name}")
    pin_areas = {}
    gate = regions["poly"] & regions["diff"]
    diffusion = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    if gate.is_empty():
        raise CheckError("no gates (poly over diff) found")
    print(f"{top.name}: {gate.count()} gates in {layout.cells()} cells, "
          f"read in {time.time() - started:.1f} s")

    texts = {}
    for name in METALS:
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(DRAWING[name][0], datatype)
            if index is not None and name in regions:
                texts.setdefault(name, []).append(l2n.make_text_layer(index, f"{name}_{datatype}"))

    placement = Placement(l2n.internal_layout(), l2n.internal_top_cell())
    names = DefNames(args.def_file, layout) if args.def_file else None
    violations = []
    summary = []

    for metal, cut in stages:
        stage_started = time.time()
        if metal == "li1":
            for region in (gate, regions["poly"], diffusion, regions["licon1"], regions["li1"]):
                l2n.connect(region)
            l2n.connect(gate, regions["poly"])
            l2n.connect(regions["poly"], regions["licon1"])
            l2n.connect(diffusion, regions["licon1"])
            l2n.connect(regions["licon1"], regions["li1"])
        else:
            below = METALS[METALS.index(metal) - 1]
            l2n.connect(regions[cut])
            l2n.connect(regions[metal])
            l2n.connect(regions[below], regions[cut])
            l2n.connect(regions[cut], regions[metal])
        if metal in pin_regions:
            l2n.connect(pin_regions[metal])
            l2n.connect(regions[metal], pin_regions[metal])
        for text in texts.get(metal, []):
            l2n.connect(regions[metal], text)
        l2n.extract_netlist()
        l2n.check_extraction_errors()

        checks = {}
        for layer in (metal, cut):
            for label, measure, points in rules.get(layer, {}).get("checks", []):
                checks[label] = {"measure": measure, "points": points, "thickness": rules[layer]["thickness"],
                                 "nets": 0, "violations": 0, "worst": None}
        for cell, shape in measure_nets(l2n, gate, diffusion, regions[metal], regions[cut]):
            values = shape.properties()
            for label, check in checks.items():
                # Side area is the merged perimeter, ends included, times
                # THICKNESS, as in the LEF reference's antenna appendix.
                measured = {"side": values["perimeter"] * (check["thickness"] or 0.0),
                            "area": values["metal"], "cut": values["cut"]}[check["measure"]]
                if measured <= 0:
                    continue
                ratio = measured / values["gate"]
                limit = pwl(check["points"], values["diffusion"])
                check["nets"] += 1
                worst = check["worst"]
                violated = ratio > limit * (1 + 1e-9)
                if not (violated or worst is None or ratio / limit > worst["ratio"] / worst["limit"]):
                    continue
                finding = {"layer": label, "ratio": ratio, "limit": limit, "gate": values["gate"],
                           "diffusion": values["diffusion"], "cell": cell.cell_index(),
                           "cluster": values["cluster"], "name": values["name"], "box": shape.bbox()}
                if worst is None or ratio / limit > worst["ratio"] / worst["limit"]:
                    check["worst"] = finding
                if violated:
                    check["violations"] += 1
                    violations.append(finding)

        # Each pin at this stage and every later one: what its net joins,
        # and the perimeter of this stage's metal on it.
        for pin_metal in METALS[:METALS.index(metal) + 1]:
            if pin_metal in pin_names and pin_metal in pin_regions:
                for name, values in measure_pins(l2n, gate, diffusion, regions[metal], pin_regions[pin_metal],
                                                 l2n.internal_top_cell().cell_index(), pin_names[pin_metal],
                                                 pin_metal).items():
                    pin_areas[(name, metal)] = values

        if metal == "li1" and not checks.get("li1", {}).get("nets"):
            raise CheckError("no net with a gate and li1 found")
        found = {id(f): f for f in [c["worst"] for c in checks.values() if c["worst"]] + violations if "x" not in f}
        describe(l2n, gate, placement, names, list(found.values()), dbu)

        elapsed = time.time() - stage_started
        stage_lines = [f"{metal}: no antenna rule, connectivity only, {elapsed:.1f} s"] if not checks else []
        for layer, check in checks.items():
            worst = check["worst"] or {"ratio": 0.0, "limit": 0.0}
            where = ""
            if "x" in worst:
                pin = f" {worst['pin']}" if worst["pin"] else ""
                where = f", at ({worst['x']:.3f}, {worst['y']:.3f}) net {worst['net']}{pin} in {worst['circuit']}"
            stage_lines.append(f"{layer}: {check['nets']} nets, {check['violations']} violations, "
                               f"worst {worst['ratio']:.1f} against {worst['limit']:.1f}, "
                               f"stage {metal} {elapsed:.1f} s{where}")
        print("\n".join(stage_lines), flush=True)
        summary += stage_lines

    # The kit's LVS does not connect these shapes, and the mask needs them
    # drawn.
    for name, cells in undrawn_metal(layout, top, args.threads):
        listed = ", ".join(f"{cell} {area:.3f} um2" for cell, area in sorted(cells.items(), key=lambda c: -c[1])[:6])
        more = f" and {len(cells) - 6} more cells" if len(cells) > 6 else ""
        summary.append(f"note: {name} not covered by the drawing datatype, counted as metal here: {listed}{more}")
    for name in unchecked:
        summary.append(f"note: {name} has no shapes under {top.name}, not checked")

    if args.pin_areas:
        wanted = {name for names in pin_names.values() for name in names.values()} - set(args.power_pins.split())
        measured = {name for name, _ in pin_areas}
        missing = sorted(wanted - measured)
        if missing:
            raise CheckError(f"--pin-areas: {len(missing)} labelled pins not measured: {' '.join(missing[:10])}")
        rows = ["# pin\tlayer\tstage\tgate_um2\tdiffusion_um2\tmetal_perimeter_um: what the pin's net joins "
                f"inside {top.name} once the stage's metal is etched, and the perimeter of that metal on it, "
                "from the pin's own layer up (flow/check_antenna_gds.py)"]
        for (name, stage), (metal, gate_area, diffusion_area, side) in sorted(
                pin_areas.items(), key=lambda item: (item[0][0], METALS.index(item[0][1]))):
            if name not in wanted:
                continue
            rows.append(f"{name}\t{metal}\t{stage}\t{gate_area:.4f}\t{diffusion_area:.4f}\t{side:.4f}")
        Path(args.pin_areas).write_text("\n".join(rows) + "\n")
        summary.append(f"pin areas of {len(wanted)} pins at {len(rows) - 1} stages written to {args.pin_areas}")

    violations.sort(key=lambda v: -v["ratio"] / v["limit"])
    lines = [line(v) for v in violations]
    if args.report:
        Path(args.report).write_text("".join(text + "\n" for text in lines))
    for text in lines[:SHOWN]:
        print(text)
    if len(lines) > SHOWN:
        print(f"... {len(lines) - SHOWN} more in {args.report or 'the report (give --report)'}")
    print("\n".join(f"SUMMARY {text}" for text in summary))
    verdict = "PASS" if not violations else f"FAIL ({len(violations)} violations)"
    print(f"ANTENNA {verdict}: {top.name}, {time.time() - started:.1f} s")
    return 1 if violations else 0


def measure_nets(l2n, gate, diffusion, metal, cut):
    """Each net with a gate and some metal or cut of the stage, once, in the cell of its circuit."""
    expression = ("var p = perimeter(metal); var c = area(cut); "
                  "put('gate', area); put('diffusion', area(diffusion)); put('metal', area(metal)); "
                  "put('perimeter', p); put('cut', c); put('cluster', net.cluster_id); put('name', net.name); "
                  "skip; (p > 0 || c > 0) && copy(layer=0, limit=1)")
    result = l2n.evaluate_nets(gate, {"diffusion": diffusion, "metal": metal, "cut": cut}, expression, {})
    iterator, _ = result.begin_shapes_rec()
    for cell in iterator.layout().each_cell():
        for shape in cell.shapes(iterator.layer()).each():
            yield cell, shape


def top_pin_names(layout, top):
    """For each metal, the top cell's pin shapes and the label text inside each."""
    found = {}
    for name in METALS:
        number = DRAWING[name][0]
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        labels = []
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is not None:
                labels += [(shape.text.trans.disp, shape.text.string)
                           for shape in top.shapes(index).each() if shape.is_text()]
        pins = {}
        for shape in top.shapes(pin_index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            inside = {text for point, text in labels if polygon.inside(db.Point(point.x, point.y))}
            if len(inside) > 1:
                raise CheckError(f"{name} pin shape at {polygon.bbox()} has labels {' '.join(sorted(inside))}")
            if inside:
                pins[polygon.bbox()] = inside.pop()
        if pins:
            found[name] = pins
    return found


def measure_pins(l2n, gate, diffusion, metal, pins, top_index, names, layer):
    """Gate, diffusion and metal side area (perimeter here) of each pin's net at this stage."""
    expression = ("put('gate', area(gate)); put('diffusion', area(diffusion)); put('perimeter', perimeter(metal)); "
                  "skip; copy(layer=0)")
    result = l2n.evaluate_nets(pins, {"gate": gate, "diffusion": diffusion, "metal": metal}, expression, {})
    measured = {}
    iterator, _ = result.begin_shapes_rec()
    for cell in iterator.layout().each_cell():
        if cell.cell_index() != top_index:
            continue
        for shape in cell.shapes(iterator.layer()).each():
            name = names.get(shape.bbox())
            if name is None:
                continue
            values = shape.properties()
            measured[name] = (layer, values["gate"], values["diffusion"], values["perimeter"])
    return measured


def describe(l2n, gate, placement, names, violations, dbu):
    """Adds the circuit, one gate's location and, from the DEF, the instance and pin."""
    netlist = l2n.netlist()
    for violation in violations:
        circuit = netlist.circuit_by_cell_index(violation["cell"])
        net = circuit.net_by_cluster_id(violation["cluster"]) if circuit else None
        to_top = placement.transform(violation["cell"])
        violation["circuit"] = circuit.name if circuit else "?"
        violation["block"] = ",".join(sorted(placement.block(violation["cell"])))
        violation["net"] = net.expanded_name() if net else violation["name"]
        violation["pin"] = ""
        own = l2n.shapes_of_net(net, gate, False) if net else None
        center = next(own.each()).bbox().center() if own and not own.is_empty() else violation["box"].center()
        # A gate on a subcircuit pin gives an instance and pin name.
        for reference in (net.each_subcircuit_pin() if net else []):
            subcircuit = reference.subcircuit()
            inner = subcircuit.circuit_ref().net_for_pin(reference.pin_id())
            gates = l2n.shapes_of_net(inner, gate, True) if inner else None
            if gates is None or gates.is_empty():
                continue
            center = db.ICplxTrans(subcircuit.trans, dbu) * next(gates.each()).bbox().center()
            instance = None
            if names and circuit.name == names.design:
                instance = names.instance(subcircuit.circuit_ref().name, subcircuit.trans)
            pin = reference.pin().expanded_name()
            if instance:
                net_name = names.nets.get((instance, pin))
                violation["pin"] = f"{instance}/{pin}" + (f" (net {net_name})" if net_name else "")
            else:
                violation["pin"] = f"{subcircuit.circuit_ref().name}/{pin}"
            break
        point = to_top * center
        violation["x"], violation["y"] = point.x * dbu, point.y * dbu


def line(violation):
    return (f"{violation['layer']:<6} ratio {violation['ratio']:9.1f} limit {violation['limit']:8.1f}"
            f"  gate {violation['gate']:.4f} um2  diffusion {violation['diffusion']:.4f} um2"
            f"  at ({violation['x']:.3f}, {violation['y']:.3f})  net {violation['net']}"
            f"  {violation['pin']}  circuit {violation['circuit']} in {violation['block']}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:  # klayout raises RuntimeError for any tool fault
        print(f"ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
