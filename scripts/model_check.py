# ======================================================================
# model_check.py
# Hand-off timing models against the block's port timing
# ======================================================================

import argparse
import sys

# The model stands in for the block in the top-level timing of every
# port path, whose hold uncertainty is 8 ps. A model error of up to a
# quarter of that is accepted.
TOLERANCE = 2.0

INTERFACES = ("xb_req", "xb_rsp", "axi", "cmd")
KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
HEADER = ["port", "direction", "kind", "edge", "load", "value"]


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: unparsed number on line {line_number}: {text!r}")


def read_table(path):
    values = {}
    directions = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: header is not {' '.join(HEADER)}")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in KINDS or fields[2] not in KINDS[fields[1]] \
                or fields[3] not in ("rise", "fall"):
            raise ValueError(f"{path}: unparsed line {line_number}: {line!r}")
        port, direction, kind, edge, load, value = fields
        key = (port, kind, edge, number(load, path, line_number))
        if key in values:
            raise ValueError(f"{path}: line {line_number} repeats {port} {kind} {edge} at {load} fF")
        values[key] = None if value == "none" else number(value, path, line_number)
        directions[port] = direction
    if not values:
        raise ValueError(f"{path}: no ports")
    return values, directions


def interface_of(port):
    for name in INTERFACES:
        if port.startswith(name + "_"):
            return name
    return None


def worst(ports, block, kind, load):
    # Early delays and hold requirements are worst when short, the
    # others when long
    scored = []
    for port in ports:
        found = [block.get((port, kind, edge, load)) for edge in ("rise", "fall")]
        found = [value for value in found if value is not None]
        if found:
            scored.append((min(found) if kind == "early" else max(found), port))
    if not scored:
        return None, []
    scored.sort(key=lambda item: (item[0], item[1]))
    pick = scored[0] if kind == "early" else scored[-1]
    return pick[1], scored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="port table of the flat block")
    parser.add_argument("model", help="port table of the model in its wrapper")
    parser.add_argument("--label", default="model")
    parser.add_argument("--show", action="append", default=[], metavar="PORT",
                        help="port listed whatever its verdict")
    arguments = parser.parse_args()

    try:
        block, directions = read_table(arguments.block)
        model, _ = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"model check {arguments.label}: FAIL {error}")
        return 1

    faults = []
    for key in sorted(set(block) ^ set(model)):
        side = "block" if key in block else "model"
        faults.append(f"{key[0]} {key[1]} {key[2]} at {key[3]:g} fF is in the {side} table only")
    loads = sorted({key[3] for key in block})

    # Every value of every port is compared
    rows = {}
    untimed = 0
    for key in sorted(set(block) & set(model)):
        block_value, model_value = block[key], model[key]
        if block_value is None and model_value is None:
            untimed += 1
            continue
        if block_value is None or model_value is None:
            verdict = "no arc" if model_value is None else "extra arc"
            rows[key] = (block_value, model_value, None, verdict)
            continue
        difference = model_value - block_value
        verdict = "ok" if abs(difference) <= TOLERANCE else "FAIL"
        rows[key] = (block_value, model_value, difference, verdict)

    # Worst port of each kind at the largest load and one ordinary port
    # per interface side
    heavy = loads[-1]
    shown = []
    if arguments.show:
        missing = [port for port in arguments.show if port not in directions]
        if missing:
            faults.append(f"ports to show not in the block table: {' '.join(missing)}")
        shown.append(("asked for: " + ", ".join(arguments.show),
                      [port for port in arguments.show if port in directions]))
    for interface in INTERFACES:
        for direction, kinds in KINDS.items():
            ports = sorted(port for port, found in directions.items()
                           if found == direction and interface_of(port) == interface)
            if not ports:
                faults.append(f"no {interface} {direction}s in the block table")
                continue
            chosen = []
            notes = []
            for kind in kinds:
                port, scored = worst(ports, block, kind, heavy)
                if port is None:
                    faults.append(f"no {interface} {direction} has a {kind} value in the block")
                    continue
                notes.append(f"worst {kind} {port}")
                if port not in chosen:
                    chosen.append(port)
            port, scored = worst(ports, block, kinds[0], heavy)
            if scored:
                ordinary = scored[len(scored) // 2][1]
                notes.append(f"ordinary {ordinary}")
                if ordinary not in chosen:
                    chosen.append(ordinary)
            shown.append((f"{interface} {direction}s ({len(ports)}): " + ", ".join(notes), chosen))

    def line(key, row):
        block_value, model_value, difference, verdict = row
        text = lambda value: "none" if value is None else f"{value:.2f}"
        return (f"  {key[0]:<22} {key[1]:<6} {key[2]:<5} {key[3]:>5g} {text(block_value):>9} "
                f"{text(model_value):>9} {text(difference):>8}  {verdict}")

    print(f"model check {arguments.label}: values in ps, loads in fF, difference is model less block, "
          f"tolerance {TOLERANCE:.1f} ps")
    print(f"  {'port':<22} {'kind':<6} {'edge':<5} {'load':>5} {'block':>9} {'model':>9} {'diff':>8}  verdict")
    listed = set()
    for title, ports in shown:
        print(f"  {title}")
        for port in ports:
            for kind in KINDS[directions[port]]:
                for edge in ("rise", "fall"):
                    for load in loads:
                        key = (port, kind, edge, load)
                        if key in rows:
                            print(line(key, rows[key]))
                            listed.add(key)

    failing = [key for key, row in rows.items() if row[3] != "ok"]
    others = [key for key in failing if key not in listed]
    if others:
        print(f"  other values beyond tolerance or without an arc, {len(others)}, the first 20:")
        for key in others[:20]:
            print(line(key, rows[key]))

    print(f"  {'kind':<6} {'load':>5} {'values':>7} {'beyond':>7} {'no arc':>7} {'extra':>7} "
          f"{'largest':>8} {'mean':>8}")
    for kind in ("setup", "hold", "late", "early"):
        for load in loads:
            found = [row for key, row in rows.items() if key[1] == kind and key[3] == load]
            spread = [row[2] for row in found if row[2] is not None]
            count = lambda verdict: sum(1 for row in found if row[3] == verdict)
            largest = max(spread, key=abs, default=0.0)
            mean = sum(spread) / len(spread) if spread else 0.0
            print(f"  {kind:<6} {load:>5g} {len(found):>7} {count('FAIL'):>7} {count('no arc'):>7} "
                  f"{count('extra arc'):>7} {largest:>8.2f} {mean:>8.2f}")
    print(f"  {len(directions)} ports at {len(loads)} load(s), {untimed} values untimed on both sides")

    if not any(row[2] is not None for row in rows.values()):
        faults.append("no value was compared")
    for kind in ("setup", "hold", "late", "early"):
        if not any(key[1] == kind and row[2] is not None for key, row in rows.items()):
            faults.append(f"no {kind} value was compared")
    if failing:
        faults.append(f"{len(failing)} value(s) beyond {TOLERANCE:.1f} ps or without an arc")
    if faults:
        print(f"model check {arguments.label}: FAIL")
        for fault in faults[:20]:
            print(f"  {fault}")
        return 1
    print(f"model check {arguments.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
