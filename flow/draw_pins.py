import argparse
import sys

import klayout.db as db

# The flow's DEF streaming writes each pin of the level on the pin datatype
# only (16), which makes no mask, and the router may end a wire partway into
# a pin shape. Every pin shape of the level's own cell is therefore drawn on
# its metal's drawing datatype (20) as well, so that a wire of this level or
# of the one above that lands anywhere on the pin joins the net in the mask.
# Cells placed inside (standard cells, SRAMs, partitions) keep their own
# layout; a partition's pins are drawn when the partition is streamed.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16


def main():
    parser = argparse.ArgumentParser(description="Draw the level's pin shapes on the drawing datatype, in place.")
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"ERROR: no cell {arguments.cell} in {arguments.gds}")
    counts = []
    total = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        pins = db.Region(cell.shapes(pin_layer))
        if pins.is_empty():
            continue
        drawing = layout.layer(number, DRAWING)
        cell.shapes(drawing).insert(pins)
        counts.append(f"{name} {pins.count()}")
        total += pins.count()
    if total == 0:
        sys.exit(f"ERROR: no pin shapes in {arguments.cell} of {arguments.gds}")
    layout.write(arguments.gds)
    print(f"draw_pins: {total} pin shapes of {arguments.cell} drawn on datatype {DRAWING} ({', '.join(counts)})")


main()
