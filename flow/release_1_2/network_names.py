"""Gives the network cells of a netlist of the patched sources the names that the committed network table uses."""
import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
NUMBERED = re.compile(r"_\d+_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
BUFFER = re.compile(r"__(clk)?buf_\d+$")
REGISTER = re.compile(r"__(s?e?df|dl)")


# Synthesis orders the inputs of a symmetric gate freely, and those of one
# AND or OR group of a complex gate.
SYMMETRIC = re.compile(r"__(x?n?or|n?and|xn?or)\d_")


def pin_class(master, pin):
    if SYMMETRIC.search(master) and re.fullmatch(r"[A-D]", pin):
        return "input"
    return pin.rstrip("0123456789")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        for match in CELL.finditer(self.text):
            _, master, name, body = match.groups()
            self.cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)
        self.memo = {}

    # The floorplan's network cells: the fanin of the partitions'
    # broadcast_data pins up to registers, and the network's own registers,
    # without the band registers.
    def network(self):
        cells = set()
        stack = [f"\\broadcast_data[{bit}]" for bit in range(16)]
        while stack:
            name = self.drivers.get(stack.pop())
            if name is None or name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            if not REGISTER.search(master):
                stack += [net for pin, net in pins.items() if pin not in OUTPUTS]
        cells |= {name for name in self.cells if name.startswith("\\u_network.")
                  and not name.startswith("\\u_network.column_select")}
        band = ("\\u_network.sample_", "\\u_network.immediate_value")
        return {name for name in cells if not name.startswith(band)}

    # A cell's fanin cone down to named nets, with buffers left out, since
    # synthesis buffers a select line differently in each netlist.
    def net_signature(self, net, seen):
        if not NUMBERED.fullmatch(net) or net not in self.drivers:
            return "net " + net
        driver = self.drivers[net]
        master, pins = self.cells[driver]
        if BUFFER.search(master):
            return self.net_signature(pins["A"], seen)
        return self.signature(driver, seen)

    def signature(self, name, seen=None):
        seen = set() if seen is None else seen
        if name in self.memo:
            return self.memo[name]
        if name in seen:
            return "loop"
        seen.add(name)
        master, pins = self.cells[name]
        kind = BUFFER.sub("__buffer", master)
        inputs = tuple(sorted((pin_class(master, pin), self.net_signature(net, seen))
                              for pin, net in pins.items() if pin not in OUTPUTS))
        seen.discard(name)
        self.memo[name] = str(hash((kind, inputs)))
        return self.memo[name]

    def load_masters(self, name):
        master, pins = self.cells[name]
        return sorted(self.cells[load][0] for pin, net in pins.items() if pin in OUTPUTS for load in self.loads.get(net, []))


def verilog_name(table_name):
    if NUMBERED.fullmatch(table_name):
        return table_name
    return "\\" + table_name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("frozen_netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    names = sorted(verilog_name(line.split()[0]) for line in open(args.table) if line.strip() and not line.startswith("#"))
    frozen = Netlist(args.frozen_netlist)
    netlist = Netlist(args.netlist)
    if set(names) != frozen.network():
        sys.exit(f"network names: the table does not hold the network cells of {args.frozen_netlist}")
    network = netlist.network()
    if len(network) != len(names):
        sys.exit(f"network names: {len(network)} network cells in {args.netlist}, {len(names)} in the table")

    # MATCH
    # Unique matches first, then cells with equal cones by their loads.
    free = {}
    for name in sorted(network):
        free.setdefault(netlist.signature(name), []).append(name)
    matches = {}
    for pass_number in (1, 2):
        for old in names:
            if old in matches:
                continue
            found = free.get(frozen.signature(old), [])
            if not found or (pass_number == 1 and len(found) > 1):
                continue
            loads = frozen.load_masters(old)
            found.sort(key=lambda name: (netlist.load_masters(name) != loads, name != old, name))
            matches[old] = found.pop(0)
    missing = [old for old in names if old not in matches]
    if missing:
        sys.exit(f"network names: no cell of {args.netlist} matches {len(missing)} table cells, first {missing[0]}")

    # RENAME
    # A cell that holds one of the table's names already gives it up for a
    # number above the netlist's highest.
    renames = {new: old for old, new in matches.items() if new != old}
    top = max(int(name[1:-1]) for name in netlist.cells if NUMBERED.fullmatch(name))
    for name in sorted(set(renames.values()) - set(renames)):
        if name in netlist.cells:
            top += 1
            renames[name] = f"_{top}_"

    def rename(match):
        indent, master, name, body = match.groups()
        return f"{indent}{master} {renames.get(name, name)} ({body});"

    if renames:
        open(args.netlist, "w").write(CELL.sub(rename, netlist.text))
    print(f"network names: {len(names)} table cells matched, {len(renames)} cells renamed in {args.netlist}")


main()
