"""Writes a copy of the partition's floorplan database with a quarter more cell area, as unplaced copies of its own cells."""
import sys

import odb

database, copy = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
for index, inst in enumerate(cells[::4]):
    odb.dbInst_create(block, inst.getMaster(), f"utilization_fault_{index}")
odb.write_db(db, copy)
print(f"wrote {copy} with {len(cells[::4])} extra cells")
