import argparse
import re
import sys

CHAINS = 2
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|dlybuf|inv|clkinv)")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdfxtp")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])"


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = {}
    outputs = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(rf"assign\s+({NAME})\s*=\s*({NAME})\s*$", statement, re.S)
        if match:
            aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            continue
        match = re.match(r"(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in re.findall(rf"\.(\w+)\(\s*({NAME})\s*\)", match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"):
                outputs[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


def trace(cells, loads, aliases, chain):
    """The chain's flops in shift order and its count of inverters."""
    flops, inversions = [], 0
    net = f"scan_in[{chain}]"
    while True:
        # Every net reached through buffers and inverters, with its parity.
        reached, frontier = {net: 0}, [net]
        while frontier:
            current = frontier.pop()
            for alias in aliases.get(current, []):
                if alias not in reached:
                    reached[alias] = reached[current]
                    frontier.append(alias)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if PASS_THROUGH.match(master) and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                    if output and output not in reached:
                        reached[output] = reached[current] + bool(INVERTING.match(master))
                        frontier.append(output)
        scan_inputs = [(name, parity) for current, parity in reached.items()
                       for name, pin in loads.get(current, []) if pin == "SCD" and SCAN_FLOP.match(cells[name][0])]
        port = f"scan_out[{chain}]"
        if not scan_inputs and port in reached:
            return flops, inversions + reached[port]
        if len(scan_inputs) != 1:
            sys.exit(f"chain {chain}: after {len(flops)} flops, net {net} reaches {len(scan_inputs)} scan inputs")
        name, parity = scan_inputs[0]
        if name in flops:
            sys.exit(f"chain {chain}: loops back to {name}")
        flops.append(name)
        inversions += parity
        net = cells[name][1]["Q"]


def cut(path, copy, flop):
    """Writes the netlist with the flop's scan input tied low."""
    text = open(path).read()
    written = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop
    match = re.search(r"sky130_fd_sc_hd__sdfxtp_\d+\s+" + re.escape(written) + r"\s[^;]*;", text)
    statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(0))
    assert count == 1, f"no scan input on {flop}"
    open(copy, "w").write(text[:match.start()] + statement + text[match.end():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cut")
    arguments = parser.parse_args()
    cells, loads, aliases = read(arguments.netlist)
    chains = [trace(cells, loads, aliases, chain) for chain in range(CHAINS)]
    for chain, (flops, inversions) in enumerate(chains):
        print(f"chain {chain} {len(flops)} {inversions}")
    if arguments.cut:
        flop = chains[0][0][len(chains[0][0]) // 2]
        cut(arguments.netlist, arguments.cut, flop)
        print(f"cut the scan input of {flop}")


if __name__ == "__main__":
    main()
