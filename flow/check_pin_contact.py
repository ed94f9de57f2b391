import argparse
import sys

import klayout.db as db

# A macro's pins are streamed on the pin datatype only (16), which reaches no
# mask, so a top wire and the macro's own wire must overlap in drawn metal.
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
    macros = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(STD_CELL_PREFIX) or cell.name.startswith("VIA") or "_VIA" in cell.name:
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
    for line in open_pins:
        print(f"open  {line}")
    print(f"pin contact: {checked} macro pin shapes, {used} with top metal, {len(open_pins)} of those "
          f"without drawn contact to the macro's own metal")
    if checked == 0:
        sys.exit("FAIL  pin contact: no macro pin shapes found")
    if open_pins:
        sys.exit(1)


main()
