import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("out")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()

# MASTERS
# Every master of every library is written, not only the placed ones,
# because the new netlist can use a master that the routed top lacks.
masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        if master.getName() in masters:
            continue
        pins = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins[mterm.getName()] = [mterm.getIoType(), mterm.getSigType()]
        masters[master.getName()] = {"type": master.getType(), "pins": pins}

# INSTANCES
instances = []
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    if pins:
        instances.append([inst.getName(), inst.getMaster().getName(), pins])

# PORTS AND NETS
ports = [[bterm.getName(), bterm.getIoType(), bterm.getNet().getName()] for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getNet() is not None]
nets = [net.getName() for net in block.getNets()]
clock_nets = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"]

with open(arguments.out, "w") as stream:
    json.dump({"block": block.getName(), "masters": masters, "instances": instances,
               "ports": ports, "nets": nets, "clock_nets": clock_nets}, stream)
print(f"{arguments.db}: {len(instances)} instances with signal pins, {len(ports)} ports", file=sys.stderr)
