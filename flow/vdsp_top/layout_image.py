import re
import struct
import sys
import zlib

import numpy as np
import odb

PIXELS = 2000
UNITS = [  # instance name prefix, colour
    (r"u_sequencer", (200, 40, 40)),
    (r"u_stream_in", (230, 140, 20)),
    (r"u_stream_out", (150, 60, 180)),
    (r"u_network", (20, 150, 60)),
    (r"u_port\d", (30, 90, 200)),
    (r"u_reset", (0, 0, 0)),
]
OTHER = (110, 110, 110)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = PIXELS / die.dx()
image = np.full((PIXELS, PIXELS, 3), 255, dtype=np.uint8)


def pixels(shape):
    x0, x1 = int(shape.xMin() * scale), max(int(shape.xMin() * scale) + 1, int(shape.xMax() * scale))
    y0, y1 = int(shape.yMin() * scale), max(int(shape.yMin() * scale) + 1, int(shape.yMax() * scale))
    return PIXELS - y1, PIXELS - y0, x0, x1


def fill(shape, colour):
    top, bottom, left, right = pixels(shape)
    image[top:bottom, left:right] = colour


def frame(shape, colour, width=2):
    top, bottom, left, right = pixels(shape)
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


# BLOCKAGES AND MACROS
for blockage in block.getBlockages():
    if blockage.isSoft():
        fill(blockage.getBBox(), (255, 225, 170))
    elif 0 < blockage.getMaxDensity() < 100:
        fill(blockage.getBBox(), (235, 242, 255))
    else:
        fill(blockage.getBBox(), (255, 200, 200))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        quad = master.getName() == "vdsp_quad"
        fill(inst.getBBox(), (215, 240, 215) if quad else (225, 225, 225))
        frame(inst.getBBox(), (60, 120, 60) if quad else (90, 90, 90))

# CELLS, COLOURED BY UNIT
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or "tapvpwrvgnd" in master.getName():
        continue
    colour = next((c for pattern, c in UNITS if re.match(pattern, inst.getName())), OTHER)
    fill(inst.getBBox(), colour)

frame(die, (0, 0, 0))
write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]}")
