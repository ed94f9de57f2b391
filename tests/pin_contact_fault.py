import sys

import klayout.db as db

# The partition's own met3 is cut back from every met3 pin by 0.5 um, in a
# copy, so that no top wire can meet it there.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
partition = layout.cell("vdsp_quad")
if partition is None:
    sys.exit(f"no cell vdsp_quad in {source}")
pins = db.Region(partition.shapes(layout.layer(70, 16)))
if pins.is_empty():
    sys.exit(f"no met3 pin shapes in vdsp_quad of {source}")
drawn = layout.layer(70, 20)
kept = db.Region(partition.shapes(drawn)) - pins.sized(500)
partition.shapes(drawn).clear()
partition.shapes(drawn).insert(kept)
layout.write(target)
print(f"{pins.count()} met3 pins of vdsp_quad cut back in {target}")
