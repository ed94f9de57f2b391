#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNER = re.compile(r"^[a-z]+_(?P<temperature>n?\d+)C_(?P<volts>\d+)v(?P<hundredths>\d+)$")


def read_tables(path):
    """The rows that flow/handoff/timing_model.tcl writes, by kind."""
    tables = {"index": {}, "port": [], "insertion": {}, "check": {}, "delay": {}, "slew": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if kind in ("library", "pvt", "cell", "area") and len(fields) == 1:
            tables[kind] = fields[0]
        elif kind == "index":
            tables["index"][fields[0]] = [float(value) for value in fields[1:]]
        elif kind == "port" and len(fields) == 3:
            tables["port"].append((fields[0], fields[1], float(fields[2])))
        elif kind == "insertion" and len(fields) == 3:
            tables["insertion"][fields[0], fields[1]] = float(fields[2])
        elif kind in ("check", "delay", "slew"):
            tables[kind][tuple(fields[:3])] = [float(value) for value in fields[3:]]
        else:
            raise ValueError(f"{path}:{number}: row not understood")
    for key in ("library", "pvt", "cell", "area"):
        if key not in tables:
            raise ValueError(f"{path} has no {key} row")
    for key in ("clock_slew", "data_slew", "load"):
        if key not in tables["index"]:
            raise ValueError(f"{path} has no {key} index")
    for (name, side, rf), values in tables["delay"].items():
        longest = tables["delay"].get((name, "max", rf))
        if side == "min" and (longest is None or any(low > high + 1e-5 for low, high in zip(values, longest))):
            raise ValueError(f"{path}: {name} has a shortest {rf} path longer than its longest")
    return tables


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(name, template, rows, columns, values):
    if len(values) != len(rows) * len(columns):
        raise ValueError(f"{name} has {len(values)} values for a {len(rows)} x {len(columns)} table")
    lines = [f"{name} ({template}) {{",
             f'  index_1 ("{numbers(rows)}");',
             f'  index_2 ("{numbers(columns)}");',
             "  values ("]
    for row in range(len(rows)):
        end = ", \\" if row < len(rows) - 1 else " \\"
        lines.append(f'    "{numbers(values[row * len(columns):(row + 1) * len(columns)])}"{end}')
    return lines + ["  );", "}"]


def indent(lines, depth):
    return [" " * depth + line for line in lines]


def clock_groups(tables):
    # The top's clock tree script reads max_clock_tree_path as a scalar in
    # exactly this layout.
    lines = []
    for side in ("min", "max"):
        lines += ["timing () {", "  timing_sense : positive_unate;", f"  timing_type : {side}_clock_tree_path;"]
        for rf in ("rise", "fall"):
            lines += [f"  cell_{rf}(scalar) {{", f'    values("{tables["insertion"][side, rf]:.5f}");', "  }"]
        lines.append("}")
    return lines


def check_groups(tables, name, clock):
    index = tables["index"]
    lines = []
    for check in ("setup", "hold"):
        if (name, check, "rise") not in tables["check"]:
            continue
        lines += ["timing () {", f'  related_pin : "{clock}";', f"  timing_type : {check}_rising;"]
        for rf in ("rise", "fall"):
            lines += indent(table(f"{rf}_constraint", "check", index["clock_slew"], index["data_slew"],
                                  tables["check"][name, check, rf]), 2)
        lines.append("}")
    return lines


def output_group(tables, name, clock, side):
    index = tables["index"]
    lines = ["timing () {", f'  related_pin : "{clock}";', "  timing_type : rising_edge;"]
    for rf in ("rise", "fall"):
        for kind, label in (("delay", f"cell_{rf}"), ("slew", f"{rf}_transition")):
            lines += indent(table(label, "clock_to_output", index["clock_slew"], index["load"],
                                  tables[kind][name, side, rf]), 2)
    return lines + ["}"]


def pin_group(tables, name, direction, capacitance, clock, side):
    lines = [f'pin ("{name}") {{', f"  direction : {'input' if direction == 'clock' else direction};"]
    if direction == "clock":
        lines.append("  clock : true;")
    lines.append(f"  capacitance : {capacitance:.5f};")
    if direction == "clock":
        lines += indent(clock_groups(tables), 2)
    elif direction == "input":
        lines += indent(check_groups(tables, name, clock), 2)
    else:
        lines += indent(output_group(tables, name, clock, side), 2)
    return lines + ["}"]


def write_view(tables, side, path):
    """The setup view (side max) or the hold view (side min) as Liberty."""
    corner = CORNER.match(tables["pvt"])
    if not corner:
        raise ValueError(f"corner {tables['pvt']} is not named process_temperatureC_voltage")
    clocks = [name for name, direction, _ in tables["port"] if direction == "clock"]
    if len(clocks) != 1:
        raise ValueError("the tables name no single clock port")
    clock = clocks[0]
    index = tables["index"]

    buses = defaultdict(list)
    singles = []
    for port in tables["port"]:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", port[0])
        if bit:
            buses[bit[1]].append((int(bit[2]), port))
        else:
            singles.append(port)

    library = tables["library"] + ("" if side == "max" else "_hold")
    lines = [f"library ({library}) {{",
             "  delay_model : table_lookup;",
             '  time_unit : "1ns";',
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1nW";',
             "  capacitive_load_unit (1, pf);"]
    for kind in ("input_threshold_pct", "output_threshold_pct"):
        lines += [f"  {kind}_rise : 50;", f"  {kind}_fall : 50;"]
    for kind, value in (("slew_lower_threshold_pct", 20), ("slew_upper_threshold_pct", 80)):
        lines += [f"  {kind}_rise : {value};", f"  {kind}_fall : {value};"]
    lines += ["  slew_derate_from_library : 1.0;",
              "  nom_process : 1.0;",
              f"  nom_temperature : {corner['temperature'].replace('n', '-')};",
              f"  nom_voltage : {corner['volts']}.{corner['hundredths']};",
              "",
              "  lu_table_template (clock_to_output) {",
              "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              f'    index_1 ("{numbers(index["clock_slew"])}");',
              f'    index_2 ("{numbers(index["load"])}");',
              "  }",
              "  lu_table_template (check) {",
              "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;",
              f'    index_1 ("{numbers(index["clock_slew"])}");',
              f'    index_2 ("{numbers(index["data_slew"])}");',
              "  }"]

    for bus, bits in sorted(buses.items()):
        numbers_in_bus = sorted(bit for bit, _ in bits)
        if numbers_in_bus != list(range(len(bits))):
            raise ValueError(f"bus {bus} is not numbered from 0 without gaps")
        lines += [f"  type ({bus}) {{",
                  "    base_type : array;",
                  "    data_type : bit;",
                  f"    bit_width : {len(bits)};",
                  f"    bit_from : {len(bits) - 1};",
                  "    bit_to : 0;",
                  "  }"]

    lines += [f"  cell ({tables['cell']}) {{",
              f"    area : {tables['area']};",
              "    is_macro_cell : true;"]
    for name, direction, capacitance in singles:
        lines += indent(pin_group(tables, name, direction, capacitance, clock, side), 4)
    for bus, bits in sorted(buses.items()):
        lines += [f'    bus ("{bus}") {{', f"      bus_type : {bus};", f"      direction : {bits[0][1][1]};"]
        for _, (name, direction, capacitance) in sorted(bits, reverse=True):
            lines += indent(pin_group(tables, name, direction, capacitance, clock, side), 6)
        lines.append("    }")
    lines += ["  }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_view.py TABLES SETUP_VIEW HOLD_VIEW")
    tables = read_tables(sys.argv[1])
    write_view(tables, "max", sys.argv[2])
    write_view(tables, "min", sys.argv[3])


if __name__ == "__main__":
    main()
