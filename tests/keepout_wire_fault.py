"""Writes a copy of a routed database with one met2 wire of a signal net inside the keep-out."""
import sys

import odb

database, copy = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
x = die.xMax() - 100000
y = die.yMax() - 100000

net = odb.dbNet_create(block, "keepout_fault")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(block.getTech().findLayer("met2"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 10000)
encoder.end()
odb.write_db(db, copy)
print(f"wrote {copy} with a met2 wire at ({x / 1000:.1f}, {y / 1000:.1f})")
