# ======================================================================
# b0_compare.py
# Register pairing and cone proofs against the patched synthesis
# ======================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                text = line.strip()
                if text.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        name = match.group(1)
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"inputs": [], "outputs": {}, "sequential": False}
                            cells[name] = cell
                        pin = None
                    continue
                if cell is None:
                    continue
                if text.startswith(("pin", "bus")):
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        pin = match.group(1)
                elif text.startswith("direction") and pin:
                    direction = text.split(":")[1].strip(" ;")
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                elif text.startswith("function") and pin:
                    cell["outputs"][pin] = text.split('"')[1]
                elif re.match(r"(ff|latch|statetable)\s*\(", text) or \
                        text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
    return cells


def function_to_verilog(function, operands):
    symbols = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "1'b0", "1": "1'b1"}
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", function):
        if token in operands:
            words.append(operands[token])
        elif token in symbols:
            words.append(symbols[token])
        else:
            raise ValueError(f"Liberty function {function}: cannot read {token}")
    return " ".join(words)


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

def unescape(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.aliases = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.next() != "module":
            pass
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            else:
                self.instance(unescape(token))

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.next()
            low = int(self.next())
            self.next()
            bits = (high, low)
        while True:
            name = unescape(self.next())
            if bits:
                self.ranges[name] = bits
            expanded = expand(name, bits)
            if kind == "input":
                self.inputs.update(expanded)
            elif kind == "output":
                self.outputs.update(expanded)
            if self.next() == ";":
                return

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            width = int(width)
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(width, "0")
            else:
                text = format(int(digits, 16 if base == "h" else 10), "b").rjust(width, "0")
            return [f"const:{bit}" for bit in text[-width:]]
        name = unescape(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.next()
                return expand(name, (high, low))
            self.next()
            return [f"{name}[{high}]"]
        return expand(name, self.ranges.get(name))

    def assignment(self):
        left = self.expression()
        self.next()
        right = self.expression()
        self.next()
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, cell):
        name = unescape(self.next())
        self.next()
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token != ".":
                continue
            pin = self.next()
            self.next()
            if self.peek() == ")":
                self.next()
                continue
            bits = self.expression()
            self.next()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.next()
        self.instances[name] = (cell, pins)

    def index(self, library):
        self.library = library
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if info and pin.split("[")[0] in info["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def is_box(self, cell):
        info = self.library.get(cell)
        return info is None or info["sequential"] or any(
            function is None for function in info["outputs"].values())

    def flops(self):
        return {name for name, (cell, pins) in self.instances.items()
                if "D" in pins and self.library.get(cell, {}).get("sequential")}


def expand(name, bits):
    if not bits:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

# Cones end at register and macro outputs, input ports and tie cells.
# Leaves are named after the reference design, so that a register of the
# database that the patched synthesis names differently, or a spare flop,
# meets its reference register.
class Cone:
    def __init__(self, netlist, prefix, register_names, leaves):
        self.netlist = netlist
        self.prefix = prefix
        self.register_names = register_names
        self.leaves = leaves
        self.wires = {}
        self.lines = []
        self.used_leaves = set()

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf_{len(self.leaves)}"
        self.used_leaves.add(key)
        return self.leaves[key]

    def net(self, net):
        if net in self.wires:
            return self.wires[net]
        if net.startswith("const:"):
            return "1'b1" if net.endswith("1") else "1'b0"
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return self.leaf(f"port {net}")
            return self.leaf(f"undriven {self.prefix} {net}")
        name, pin = driver
        if name == "assign":
            wire = self.net(pin)
            self.wires[net] = wire
            return wire
        cell, pins = self.netlist.instances[name]
        if cell.startswith("TIEHI"):
            return "1'b1"
        if cell.startswith("TIELO"):
            return "1'b0"
        if self.netlist.is_box(cell):
            return self.leaf(f"box {self.register_names.get(name, name)}/{pin}")
        wire = f"{self.prefix}_{len(self.wires)}"
        self.wires[net] = wire
        info = self.netlist.library[cell]
        operands = {}
        for input_pin in info["inputs"]:
            source = pins.get(input_pin)
            operands[input_pin] = self.net(source) if source else "1'b0"
        self.lines.append(f"  wire {wire};")
        self.lines.append(f"  assign {wire} = {function_to_verilog(info['outputs'][pin], operands)};")
        return wire


def prove(pairs, changed_cone, reference_cone, leaves, work, tag):
    os.makedirs(work, exist_ok=True)
    miter_path = os.path.join(work, f"{tag}_miter.v")
    with open(miter_path, "w") as miter:
        miter.write("module miter (\n")
        for key, wire in sorted(leaves.items(), key=lambda item: int(item[1].split("_")[1])):
            miter.write(f"  input  {wire},  // {key}\n")
        miter.write(f"  output [{len(pairs) - 1}:0] miss\n);\n")
        miter.write("\n".join(changed_cone.lines + reference_cone.lines) + "\n")
        for index, (name, changed_wire, reference_wire) in enumerate(pairs):
            miter.write(f"  assign miss[{index}] = {changed_wire} ^ {reference_wire};  // {name}\n")
        miter.write("endmodule\n")

    # A proof counts only when yosys ran to its end and reported success
    log_path = os.path.join(work, f"{tag}_sat.log")
    script = f"read_verilog {miter_path}; hierarchy -top miter; proc; " \
             "sat -prove miss 0 -verify -show-ports"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-p", script], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"yosys did not finish: {error}"]
    with open(log_path) as log:
        sat_log = log.read()
    if result.returncode == 0 and "SUCCESS!" in sat_log:
        return True, []
    differing = []
    for line in sat_log.splitlines():
        match = re.match(r"\s*\\miss\s+\S+\s+\S+\s+([01]+)\s*$", line)
        if match:
            bits = match.group(1)[::-1]
            differing = [pairs[index][0] for index, bit in enumerate(bits)
                         if bit == "1" and index < len(pairs)]
    if "FAIL!" not in sat_log:
        return None, [f"no verdict from yosys, see {log_path}"]
    return False, differing


# ----------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------

# A register of the database that the patched synthesis does not name is
# paired with the reference register whose next state it proves equal to
def pair_registers(changed, reference, arguments):
    changed_only = sorted(changed.flops() - reference.flops())
    reference_only = sorted(reference.flops() - changed.flops())
    pairs = {}
    for reference_name in reference_only:
        leaves = {}
        reference_cone = Cone(reference, "reference", {}, leaves)
        reference_wire = reference_cone.net(reference.instances[reference_name][1]["D"])
        wanted = set(reference_cone.used_leaves)
        if not wanted or any(key.startswith("undriven") for key in wanted):
            continue
        for changed_name in changed_only:
            if changed_name in pairs.values():
                continue
            changed_cone = Cone(changed, "changed", {}, leaves)
            changed_wire = changed_cone.net(changed.instances[changed_name][1]["D"])
            if changed_cone.used_leaves != wanted:
                continue
            proved, _ = prove([(reference_name, changed_wire, reference_wire)], changed_cone,
                              reference_cone, leaves, arguments.work, "pair")
            if proved:
                pairs[reference_name] = changed_name
                break
    with open(arguments.out, "w") as out:
        out.write("# reference register, database register\n")
        for reference_name in reference_only:
            out.write(f"{reference_name} {pairs.get(reference_name, '-')}\n")
    for reference_name in reference_only:
        print(f"b0_compare: {reference_name} -> {pairs.get(reference_name, 'none (new register)')}")
    return 0


# ----------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------

# Cones change only behind a pin that was connected anew, so the search
# starts there and runs forward to registers, macros and outputs
def reached_points(netlist, pins):
    points = set()
    seen = set()
    frontier = []
    for pin_name in pins:
        instance, pin = pin_name.rsplit("/", 1)
        cell, connections = netlist.instances[instance]
        if netlist.is_box(cell):
            if pin == "D" or not netlist.library.get(cell, {}).get("sequential"):
                points.add(pin_name)
        elif pin in netlist.library[cell]["outputs"]:
            frontier.append(connections[pin])
        else:
            frontier.extend(connections[output] for output in netlist.library[cell]["outputs"]
                            if output in connections)
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            points.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                frontier.append(pin)
                continue
            cell, connections = netlist.instances[name]
            if netlist.is_box(cell):
                if pin == "D" or not netlist.library.get(cell, {}).get("sequential"):
                    points.add(f"{name}/{pin}")
                continue
            for output in netlist.library[cell]["outputs"]:
                if output in connections:
                    frontier.append(connections[output])
    return sorted(points)


def point_net(netlist, point):
    if "/" not in point:
        return point if (point in netlist.drivers or point in netlist.inputs) else None
    instance, pin = point.rsplit("/", 1)
    if instance not in netlist.instances:
        return None
    return netlist.instances[instance][1].get(pin)


def compare_cones(changed, reference, arguments):
    moved = []
    register_names = {}
    with open(arguments.changes) as source:
        for line in source:
            fields = line.split()
            if len(fields) < 2 or fields[0].startswith("#"):
                continue
            if fields[0] == "pin":
                moved.append(unescape(fields[1]))
            elif fields[0] == "register" and fields[2] != "-":
                register_names[unescape(fields[2])] = unescape(fields[1])

    failures = []
    counterparts = changed.flops() | set(register_names.values())
    for name in sorted(reference.flops() - counterparts):
        failures.append(f"{name}: no register of the database stands for it")
    unknown = [pin for pin in moved if pin.rsplit("/", 1)[0] not in changed.instances]
    if unknown:
        failures.append(f"connected pins not in the netlist: {' '.join(unknown[:10])}")
        moved = [pin for pin in moved if pin not in unknown]

    # Every register, macro pin and output behind a pin connected anew
    leaves = {}
    changed_cone = Cone(changed, "changed", register_names, leaves)
    reference_cone = Cone(reference, "reference", {}, leaves)
    pairs = []
    points = reached_points(changed, moved)
    for point in points:
        reference_point = point
        if "/" in point:
            instance, pin = point.rsplit("/", 1)
            reference_point = f"{register_names.get(instance, instance)}/{pin}"
        changed_net = point_net(changed, point)
        reference_net = point_net(reference, reference_point)
        if changed_net is None or reference_net is None:
            failures.append(f"{reference_point}: not in the reference netlist")
            continue
        pairs.append((reference_point, changed_cone.net(changed_net), reference_cone.net(reference_net)))

    for key in sorted(changed_cone.used_leaves ^ reference_cone.used_leaves):
        side = "changed" if key in changed_cone.used_leaves else "reference"
        print(f"b0_compare: leaf only in the {side} cones: {key}")
    print(f"b0_compare: {len(moved)} connected pins reach {len(points)} points, "
          f"{len(pairs)} compared over {len(leaves)} leaves "
          f"({len(changed_cone.wires)} and {len(reference_cone.wires)} gates)")

    with open(os.path.join(arguments.work, "b0_points.txt"), "w") as listing:
        for name, _, _ in pairs:
            listing.write(f"{name}\n")

    if not pairs:
        failures.append("no point to compare")
    else:
        proved, differing = prove(pairs, changed_cone, reference_cone, leaves, arguments.work, "cones")
        if proved is None:
            failures.extend(differing)
        elif not proved:
            failures.append("the SAT proof found a difference")
            failures.extend(f"differs: {name}" for name in differing)

    for failure in failures:
        print(f"b0_compare: FAIL {failure}")
    if failures:
        return 1
    print(f"b0_compare: PASS, {len(pairs)} points equal to the reference")
    return 0


# ----------------------------------------------------------------------
# Wires kept
# ----------------------------------------------------------------------

# Each net's wiring as a set of statements, whatever their order, routing
# keyword (ROUTED or FIXED) or TAPER mark on a via, none of which changes
# a shape
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER)\b")


def net_routes(path):
    routes = {}
    name = None
    in_nets = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- ") and name is None:
                name = unescape(text.split()[1])
                lines = []
            if name is None:
                continue
            lines.append(text)
            if not text.endswith(";"):
                continue
            wiring = " ".join(lines).rstrip(";")
            match = ROUTING.search(wiring)
            statements = []
            if match:
                for part in re.split(r"\bNEW\b", ROUTING.sub(" ", wiring[match.start():])):
                    words = part.split()
                    if words.count("(") == 1 and "TAPER" in words:
                        words.remove("TAPER")
                    if words:
                        statements.append(" ".join(words))
            routes[name] = hash(tuple(sorted(statements)))
            name = None
    return routes


def compare_wires(arguments):
    with open(arguments.changes) as source:
        touched = {unescape(line.split()[1]) for line in source if line.startswith("net ")}
    before = net_routes(arguments.before)
    after = net_routes(arguments.after)
    rerouted = sorted(name for name in after if before.get(name) != after[name])
    others = [name for name in rerouted if name not in touched]
    print(f"b0_compare: {len(after)} nets, {len(rerouted)} with new wires, "
          f"{len(rerouted) - len(others)} of them touched, {len(others)} others")
    for name in others:
        print(f"b0_compare: rerouted but not touched: {name}")
    return 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["pair", "cones", "wires"])
    parser.add_argument("--changed", help="netlist written from the database")
    parser.add_argument("--reference", help="synthesized patched RTL")
    parser.add_argument("--changes", help="touched nets and register pairs")
    parser.add_argument("--out", help="register pairs (pair)")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--work")
    parser.add_argument("--before", help="A0 DEF (wires)")
    parser.add_argument("--after", help="B0 DEF (wires)")
    arguments = parser.parse_args()
    if arguments.mode == "wires":
        return compare_wires(arguments)
    os.makedirs(arguments.work, exist_ok=True)

    changed = Netlist(arguments.changed)
    reference = Netlist(arguments.reference)
    wanted = {cell for netlist in (changed, reference) for cell, _ in netlist.instances.values()}
    library = read_liberty(arguments.liberty, wanted)

    # Taps, fill and decap have no view and no signal pin
    missing = sorted({cell for netlist in (changed, reference)
                      for cell, pins in netlist.instances.values() if pins and cell not in library})
    if missing:
        print(f"b0_compare: FAIL no Liberty view for {' '.join(missing)}")
        return 1
    changed.index(library)
    reference.index(library)

    if arguments.mode == "pair":
        return pair_registers(changed, reference, arguments)
    return compare_cones(changed, reference, arguments)


if __name__ == "__main__":
    sys.exit(main())
