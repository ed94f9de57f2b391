import argparse
import sys

import klayout.db as db

# The pin datatype (16) reaches no mask, so a connection exists only in drawn
# metal (datatype 20). Two checks:
# - every pin shape of the level's own cell lies within drawn metal, so that
#   a wire that lands anywhere on it joins the net;
# - at each pin of a macro placed in the level (SRAM or partition), a top
#   wire that touches the pin shape overlaps the macro's own drawn metal.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
STD_CELL_PREFIX = "sky130_fd_sc_hd__"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", default="vdsp_top")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        sys.exit(f"FAIL  pin contact: no cell {arguments.cell} in {arguments.gds}")

    level_pins = 0
    undrawn = []
    for metal, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        if pins.is_empty():
            continue
        drawn_layer = layout.find_layer(number, DRAWING)
        for pin in pins.each():
            level_pins += 1
            drawn = (db.Region(top.begin_shapes_rec_touching(drawn_layer, pin.bbox()))
                     if drawn_layer is not None else db.Region())
            uncovered = db.Region(pin) - drawn
            if not uncovered.is_empty():
                box = pin.bbox()
                undrawn.append(f"{arguments.cell}: {metal} pin ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
                               f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}), "
                               f"{uncovered.area() * layout.dbu ** 2:.4f} um2 not drawn")
    macros = {}
    for instance in top.each_inst():
        cell = instance.cell
        if (cell.name.startswith(STD_CELL_PREFIX) or cell.name.startswith("VIA") or "_VIA" in cell.name
                or cell.name.endswith("_DEF_FILL")):
            continue
        macros.setdefault(cell.name, []).append(instance)
    checked = used = 0
    open_pins = []
    for name, instances in sorted(macros.items()):
        cell = layout.cell(name)
        for metal, number in METALS.items():
            pin_layer = layout.find_layer(number, PIN)
            drawn_layer = layout.find_layer(number, DRAWING)
            if pin_layer is None or drawn_layer is None:
                continue
            pins = db.Region(cell.shapes(pin_layer))
            if pins.is_empty():
                continue
            inner = db.Region(cell.begin_shapes_rec(drawn_layer))
            for instance in instances:
                transform = instance.cplx_trans
                placed_pins = pins.transformed(transform)
                placed_inner = inner.transformed(transform)
                window = placed_pins.bbox().enlarged(2000, 2000)
                shapes = top.begin_shapes_rec_touching(drawn_layer, window)
                shapes.unselect_cells(name)
                outer = db.Region(shapes)
                outer.merge()
                for pin in placed_pins.each():
                    checked += 1
                    pin_region = db.Region(pin)
                    wires = outer.interacting(pin_region)
                    if wires.is_empty():
                        continue
                    used += 1
                    own = placed_inner.interacting(pin_region)
                    if wires.interacting(own).is_empty():
                        box = pin.bbox()
                        open_pins.append(f"{name} at ({instance.trans.disp.x * layout.dbu:.1f}, "
                                         f"{instance.trans.disp.y * layout.dbu:.1f}): {metal} pin "
                                         f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
                                         f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})")
    for line in undrawn:
        print(f"undrawn  {line}")
    for line in open_pins:
        print(f"open  {line}")
    print(f"pin contact: {level_pins} pin shapes of {arguments.cell}, {len(undrawn)} of them not within drawn metal")
    print(f"pin contact: {len(macros)} macro cells, {checked} macro pin shapes, {used} with top metal, "
          f"{len(open_pins)} of those without drawn contact to the macro's own metal")
    if level_pins == 0:
        sys.exit(f"FAIL  pin contact: no pin shapes in {arguments.cell}")
    if macros and checked == 0:
        sys.exit("FAIL  pin contact: macros placed but no macro pin shapes found")
    if undrawn or open_pins:
        print("FAIL  pin contact")
        sys.exit(1)
    print("PASS  pin contact")


main()
