import json
import runpy
import sys

import odb

# BASE PICTURE
# The top's own picture of the ECO'd database, with the patch's cells
# drawn over it as red squares large enough to see at this scale.
database, picture, patch_file = sys.argv[1:4]
sys.argv = [sys.argv[0], database, picture]
top = runpy.run_path("flow/vdsp_top/layout_image.py")
image, block, scale, pixels_count = top["image"], top["block"], top["scale"], top["PIXELS"]

with open(patch_file) as handle:
    patch = json.load(handle)

# PATCH CELLS
# The patch's own cells, and every cell that the ECO added for it (isolation
# and repair buffers, diodes), which carry the property eco_new.
cells = []
for cell in patch["cells"]:
    inst = block.findInst(cell["name"])
    if inst is None:
        sys.exit(f"patch cell {cell['name']} is not in the database")
    cells.append(inst)
names = {inst.getName() for inst in cells}
cells += [inst for inst in block.getInsts()
          if inst.getName() not in names and odb.dbIntProperty.find(inst, "eco_new") is not None]

marked = 0
for inst in cells:
    box = inst.getBBox()
    x = int((box.xMin() + box.xMax()) / 2 * scale)
    y = pixels_count - int((box.yMin() + box.yMax()) / 2 * scale)
    image[max(0, y - 9):y + 10, max(0, x - 9):x + 10] = (0, 0, 0)
    image[max(0, y - 6):y + 7, max(0, x - 6):x + 7] = (230, 0, 0)
    marked += 1

top["write_png"](picture, image)
print(f"wrote {picture} with {marked} cells of the ECO marked")
