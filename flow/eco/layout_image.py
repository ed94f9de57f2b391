import json
import runpy
import sys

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
marked = 0
for cell in patch["cells"]:
    inst = block.findInst(cell["name"])
    if inst is None:
        sys.exit(f"patch cell {cell['name']} is not in the database")
    box = inst.getBBox()
    x = int((box.xMin() + box.xMax()) / 2 * scale)
    y = pixels_count - int((box.yMin() + box.yMax()) / 2 * scale)
    image[max(0, y - 9):y + 10, max(0, x - 9):x + 10] = (0, 0, 0)
    image[max(0, y - 6):y + 7, max(0, x - 6):x + 7] = (230, 0, 0)
    marked += 1

top["write_png"](picture, image)
print(f"wrote {picture} with {marked} patch cells marked")
