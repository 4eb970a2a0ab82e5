#!/usr/bin/env python3
# ======================================================================
# model_tables.py
# Clock-to-output tables of the hand-off timing models
# ======================================================================
# write_timing_model keeps the block's own output net as each output
# pin's capacitance and moves only the driver's delay with the top's load,
# so its clock-to-output tables miss the delay of the wire behind the
# driver, and it writes the late arrival only. The libraries written here
# take every output table from the block's own timing at the table's
# loads, and give each output a capacitance of 0, so that the load index
# is the top's load alone.

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^(\s*capacitance\s*:\s*)[-0-9.eE+]+(\s*;.*)$")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\)\s*;')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\)\s*;.*)$')
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([\w.]+)(\s*\)\s*\{.*)$")

# Table, edge and which figure of the block's timing fills it
TABLES = {
    "cell_rise": ("rise", "arrival"),
    "cell_fall": ("fall", "arrival"),
    "rise_transition": ("rise", "slew"),
    "fall_transition": ("fall", "slew"),
}


class ModelError(Exception):
    pass


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ModelError(f"{where}: unparsed numbers {text!r}")


def load_key(value):
    return f"{value:.5f}"


def scan(lines, path):
    """Output arcs of the written model: port, clock and table loads"""
    arcs = {}
    loads = set()
    pin = direction = related = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if match := PIN.match(line):
            pin, direction, related = match.group(1), None, None
        elif pin and (match := DIRECTION.match(line)):
            direction = match.group(1)
        elif pin and (match := RELATED.match(line)):
            related = match.group(1)
        elif pin and direction == "output" and (match := TIMING_TYPE.match(line)):
            if match.group(1) != "rising_edge":
                raise ModelError(f"{where}: output {pin} has a {match.group(1)} arc, which the tables do not cover")
            if pin in arcs:
                raise ModelError(f"{where}: output {pin} has more than one clock arc")
            if related is None:
                raise ModelError(f"{where}: output {pin} has an arc without a related pin")
            arcs[pin] = related
        elif pin and direction == "output" and (match := INDEX.match(line)):
            loads.update(numbers(match.group(1), where))
    if not arcs:
        raise ModelError(f"{path}: no output has a clock arc")
    return arcs, sorted(loads)


def read_timing(path):
    columns = ["port", "clock", "load", "edge", "late", "early", "late_slew", "early_slew"]
    timing = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        raise ModelError(f"{path}: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[3] not in ("rise", "fall"):
            raise ModelError(f"{path}:{number}: unparsed line {line!r}")
        port, clock, load, edge = fields[:4]
        late, early, late_slew, early_slew = numbers(",".join(fields[4:]), f"{path}:{number}")
        key = (port, load_key(float(load)), edge)
        if key in timing:
            raise ModelError(f"{path}:{number}: repeats {port} {edge} at {load} fF")
        timing[key] = {"clock": clock, "late": (late, late_slew), "early": (early, early_slew)}
    return timing


def rewrite(lines, path, timing, arcs, side):
    """One library: the written model with each output's tables taken
    from the block's late or early timing"""
    written = []
    filled = set()
    pin = direction = table = index = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if match := LIBRARY.match(line):
            line = f"{match.group(1)}{match.group(2)}_{side}{match.group(3)}"
        elif match := PIN.match(line):
            pin, direction, table, index = match.group(1), None, None, None
        elif pin and (match := DIRECTION.match(line)):
            direction = match.group(1)
        elif pin and direction == "output" and (match := CAPACITANCE.match(line)):
            line = f"{match.group(1)}0.0000{match.group(2)}"
        elif pin and direction == "output" and (match := TABLE.match(line)):
            table, index = match.group(1), None
        elif table and (match := INDEX.match(line)):
            index = numbers(match.group(1), where)
        elif table and (match := VALUES.match(line)):
            if index is None:
                raise ModelError(f"{where}: {pin} {table} has values before its index")
            edge, figure = TABLES[table]
            values = []
            for load in index:
                key = (pin, load_key(load), edge)
                if key not in timing:
                    raise ModelError(f"{where}: the block's timing has no {pin} {edge} at {load:g} fF")
                if timing[key]["clock"] != arcs[pin]:
                    raise ModelError(f"{where}: {pin} was timed from {timing[key]['clock']}, "
                                     f"its arc is from {arcs[pin]}")
                arrival, slew = timing[key][side]
                values.append(arrival if figure == "arrival" else slew)
            line = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
            filled.add((pin, table))
            table = index = None
        written.append(line)
    missing = [(pin, table) for pin in arcs for table in TABLES if (pin, table) not in filled]
    if missing:
        raise ModelError(f"{path}: {len(missing)} output table(s) not found, the first {missing[0]}")
    header = (f"/* Generated by scripts/model_tables.py from {path}: {side} clock-to-output "
              f"tables from the block's own timing at each load */")
    return [header] + written


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs_command = commands.add_parser("arcs", help="table loads and output arcs of the written model")
    arcs_command.add_argument("model")
    write_command = commands.add_parser("write", help="late and early libraries")
    write_command.add_argument("model")
    write_command.add_argument("timing")
    write_command.add_argument("--late", required=True)
    write_command.add_argument("--early", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as stream:
            lines = stream.read().split("\n")
        arcs, loads = scan(lines, arguments.model)
        if arguments.command == "arcs":
            print(f"# Written by scripts/model_tables.py from {arguments.model}")
            for load in loads:
                print(f"load\t{load_key(load)}")
            for port, clock in arcs.items():
                print(f"arc\t{port}\t{clock}")
            return 0

        timing = read_timing(arguments.timing)
        unused = {key[0] for key in timing} - set(arcs)
        if unused:
            raise ModelError(f"{arguments.timing}: {len(unused)} port(s) without an arc in the model, "
                             f"the first {sorted(unused)[0]}")
        for side, path in (("late", arguments.late), ("early", arguments.early)):
            text = rewrite(lines, arguments.model, timing, arcs, side)
            with open(path, "w") as stream:
                stream.write("\n".join(text))
        print(f"model_tables: {len(arcs)} outputs at {len(loads)} loads written to "
              f"{arguments.late} and {arguments.early}")
    except (OSError, ModelError) as error:
        print(f"model_tables: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
