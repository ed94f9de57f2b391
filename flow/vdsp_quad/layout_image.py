import re
import struct
import sys
import zlib

import numpy as np
import odb

HEIGHT = 1000
SLICES = [(40, 90, 200), (20, 150, 60), (230, 140, 20), (150, 60, 180)]
BOUNDARY = (110, 110, 110)  # operation, load and store registers and the move network
CLOCK = (0, 0, 0)
STRAP = (215, 215, 215)
SKIPPED = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = HEIGHT / die.dy()
width = int(die.dx() * scale) + 1
image = np.full((HEIGHT, width, 3), 255, dtype=np.uint8)


def fill(box, colour):
    left, right = int(box.xMin() * scale), max(int(box.xMin() * scale) + 1, int(box.xMax() * scale))
    bottom, top = int(box.yMin() * scale), max(int(box.yMin() * scale) + 1, int(box.yMax() * scale))
    image[HEIGHT - top:HEIGHT - bottom, left:right] = colour


# SUPPLY STRAPS
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "met4":
                fill(shape, STRAP)

# CELLS BY SLICE
# Clock buffers and gates go last, so that the tree shows on top.
clock_cells = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if SKIPPED.match(master):
        continue
    if "clkbuf" in master or "sdlclkp" in master:
        clock_cells.append(inst)
        continue
    found = re.match(r"g_slice\[(\d)\]", inst.getName().replace("\\", ""))
    fill(inst.getBBox(), SLICES[int(found.group(1))] if found else BOUNDARY)
for inst in clock_cells:
    fill(inst.getBBox(), CLOCK)

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]} ({width} x {HEIGHT})")
