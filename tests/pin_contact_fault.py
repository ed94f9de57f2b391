import sys

import klayout.db as db

# Two faults, in a copy: the partition's own met3 is cut back from every met3
# pin by 0.5 um, so that no top wire can meet it there, and the top's own
# drawn met2 and met3 are taken off its port pins, as the streaming leaves
# them when the pins are not drawn. flow/check_pin_contact.py must report
# both.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
partition = layout.cell("vdsp_quad")
top = layout.cell("vdsp_top")
if partition is None or top is None:
    sys.exit(f"no cell vdsp_quad or vdsp_top in {source}")
pins = db.Region(partition.shapes(layout.layer(70, 16)))
if pins.is_empty():
    sys.exit(f"no met3 pin shapes in vdsp_quad of {source}")
drawn = layout.layer(70, 20)
kept = db.Region(partition.shapes(drawn)) - pins.sized(500)
partition.shapes(drawn).clear()
partition.shapes(drawn).insert(kept)
ports = 0
for number in (69, 70):
    own_pins = db.Region(top.shapes(layout.layer(number, 16)))
    ports += own_pins.count()
    drawn = layout.layer(number, 20)
    kept = db.Region(top.shapes(drawn)) - own_pins
    top.shapes(drawn).clear()
    top.shapes(drawn).insert(kept)
if ports == 0:
    sys.exit(f"no met2 or met3 port pins in vdsp_top of {source}")
layout.write(target)
print(f"{pins.count()} met3 pins of vdsp_quad cut back, {ports} met2 and met3 port pins of vdsp_top undrawn, in {target}")
