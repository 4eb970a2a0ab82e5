# ======================================================================
# model_check.py
# Hand-off timing model against the block's port timing
# ======================================================================

import argparse
import sys

# The model stands in for the block in the top-level timing of every
# port path, whose hold uncertainty is 8 ps. A model error of up to a
# quarter of that is accepted. Exact agreement is not expected, because
# the model puts the top's load straight on each output's driver and so
# leaves out the resistance of the wire to the pin.
TOLERANCE = 2.0

# write_timing_model gives each output one clock-to-output value per
# edge, the late one, which the top then also takes as the early one.
# The early delays are listed against it but do not fail the check, and
# hold on paths from the outputs is timed on the netlist instead.
UNGATED = ("early",)

INTERFACES = ("xb_req", "xb_rsp", "axi", "cmd")
KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
HEADER = ["port", "direction", "kind", "edge", "value"]


def read_table(path):
    values = {}
    directions = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in KINDS or fields[2] not in KINDS[fields[1]] \
                or fields[3] not in ("rise", "fall"):
            raise ValueError(f"{path}: unparsed line {number}: {line!r}")
        port, direction, kind, edge, value = fields
        try:
            values[(port, kind, edge)] = None if value == "none" else float(value)
        except ValueError:
            raise ValueError(f"{path}: unparsed value on line {number}: {line!r}")
        directions[port] = direction
    if not values:
        raise ValueError(f"{path}: no ports")
    return values, directions


def interface_of(port):
    for name in INTERFACES:
        if port.startswith(name + "_"):
            return name
    return None


def worst(ports, block, kind):
    # Early delays are worst when short, the others when long
    scored = []
    for port in ports:
        found = [block[(port, kind, edge)] for edge in ("rise", "fall")]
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
        faults.append(f"{key[0]} {key[1]} {key[2]} is in the {side} table only")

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
        if key[1] in UNGATED:
            verdict = "late only"
        else:
            verdict = "ok" if abs(difference) <= TOLERANCE else "FAIL"
        rows[key] = (block_value, model_value, difference, verdict)

    # Worst port of each kind and one ordinary port per interface side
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
                port, scored = worst(ports, block, kind)
                if port is None:
                    faults.append(f"no {interface} {direction} has a {kind} value in the block")
                    continue
                notes.append(f"worst {kind} {port}")
                if port not in chosen:
                    chosen.append(port)
            port, scored = worst(ports, block, kinds[0])
            if scored:
                ordinary = scored[len(scored) // 2][1]
                notes.append(f"ordinary {ordinary}")
                if ordinary not in chosen:
                    chosen.append(ordinary)
            shown.append((f"{interface} {direction}s ({len(ports)}): " + ", ".join(notes), chosen))

    def line(key, row):
        block_value, model_value, difference, verdict = row
        text = lambda value: "none" if value is None else f"{value:.2f}"
        return (f"  {key[0]:<22} {key[1]:<6} {key[2]:<5} {text(block_value):>9} "
                f"{text(model_value):>9} {text(difference):>8}  {verdict}")

    print(f"model check {arguments.label}: values in ps, difference is model less block, "
          f"tolerance {TOLERANCE:.1f} ps")
    print(f"  {'port':<22} {'kind':<6} {'edge':<5} {'block':>9} {'model':>9} {'diff':>8}  verdict")
    listed = set()
    for title, ports in shown:
        print(f"  {title}")
        for port in ports:
            for kind in KINDS[directions[port]]:
                for edge in ("rise", "fall"):
                    key = (port, kind, edge)
                    if key in rows:
                        print(line(key, rows[key]))
                        listed.add(key)

    failing = [key for key, row in rows.items() if row[3] not in ("ok", "late only")]
    others = [key for key in failing if key not in listed]
    if others:
        print(f"  other values beyond tolerance or without an arc, {len(others)}, the first 20:")
        for key in others[:20]:
            print(line(key, rows[key]))

    print(f"  {'kind':<6} {'values':>7} {'beyond':>7} {'no arc':>7} {'extra':>7} {'largest':>8}")
    for kind in ("setup", "hold", "late", "early"):
        found = [row for key, row in rows.items() if key[1] == kind]
        spread = [abs(row[2]) for row in found if row[2] is not None]
        count = lambda verdict: sum(1 for row in found if row[3] == verdict)
        print(f"  {kind:<6} {len(found):>7} {count('FAIL'):>7} {count('no arc'):>7} "
              f"{count('extra arc'):>7} {max(spread, default=0.0):>8.2f}"
              + ("  not gated" if kind in UNGATED else ""))
    print(f"  {len(directions)} ports, {untimed} values untimed on both sides")

    if not any(row[2] is not None for row in rows.values()):
        faults.append("no value was compared")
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
