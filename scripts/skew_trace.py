#!/usr/bin/env python3
# ======================================================================
# skew_trace.py
# gpu_clk skew ends and their clock paths in two runs
# ======================================================================

import argparse
import difflib
import os
import re
import sys

from check_run import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TRACE_TCL = os.path.join(ROOT, "flow", "skew_trace.tcl")

# Input pin of each cell that the tree passes through
THROUGH = (("ICG", "CLK"), ("BUF", "A"), ("HB", "A"), ("INV", "A"))

# Databases that the repair stage's swap list applies to
AFTER_REPAIR = ("8_eco.odb", "9_final.odb")

# Changes below this are left out of the named causes, in ps
NOISE = 0.05


# ----------------------------------------------------------------------
# Tool run and reader
# ----------------------------------------------------------------------

def run_trace(database, work, sdc, threads, timeout):
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, "clock_tree.txt")
    if os.path.exists(output):
        os.remove(output)
    os.environ.update({"SKEW_ODB": database, "SKEW_OUT": work, "SKEW_SDC": sdc, "THREADS": str(threads)})

    # The session is the first that the kernel stops when memory runs out,
    # so that a place-and-route run beside it goes on.
    command = ["choom", "-n", "1000", "--", "openroad", "-no_init", "-no_splash", "-threads", str(threads),
               "-exit", TRACE_TCL]
    seconds = run(command, os.path.join(work, "openroad.log"), timeout)
    print(f"skew_trace: {database} traced in {seconds:.0f} s", file=sys.stderr)


NUMBER = r"-?[0-9.]+"
PATTERNS = {
    "database": re.compile(r"^database (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\w+)$"),
    "sink": re.compile(rf"^sink (\S+) (flop|macro) ({NUMBER})$"),
    "unclocked": re.compile(r"^sink (\S+) none$"),
    "net": re.compile(rf"^net (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\d+)$"),
    "pin": re.compile(rf"^pin (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
}


def arrival(text):
    return None if text == "none" else float(text)


def layer_lengths(text):
    if text == "-":
        return {}
    lengths = {}
    for item in text.split(","):
        layer, microns = item.split("=")
        lengths[layer] = float(microns)
    return lengths


class Tree:
    def __init__(self, name, path):
        self.name = name
        self.database = None
        self.parasitics = None
        self.sinks = {}
        self.nets = {}
        self.pins = {}
        self.net_pins = {}
        self.rc = {}
        if not os.path.isfile(path):
            raise CannotRun(f"no output {path}")
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                self.read_line(path, number, line.rstrip("\n"))
        if not self.sinks or not self.nets:
            raise CannotRun(f"{path}: no gpu_clk sink or tree net")
        for pin, fields in self.pins.items():
            self.net_pins.setdefault(fields["net"], []).append(pin)

    def read_line(self, path, number, line):
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        fields = match.groups()
        if kind == "database":
            self.database = fields[0]
        elif kind == "parasitics":
            self.parasitics = fields[0]
        elif kind == "unclocked":
            raise CannotRun(f"{path}:{number}: register clock pin {fields[0]} has no gpu_clk arrival")
        elif kind == "sink":
            self.sinks[fields[0]] = (fields[1], float(fields[2]))
        elif kind == "net":
            self.nets[fields[0]] = {"driver": fields[1], "loads": int(fields[2]), "length": float(fields[3]),
                                    "pin_cap": float(fields[4]), "wire_cap": float(fields[5]),
                                    "layers": layer_lengths(fields[6]), "vias": int(fields[7])}
        else:
            self.pins[fields[0]] = {"cell": fields[1], "port": fields[2], "x": float(fields[3]),
                                    "y": float(fields[4]), "net": fields[5],
                                    "rise": arrival(fields[6]), "fall": arrival(fields[7]),
                                    "slew_rise": float(fields[8]), "slew_fall": float(fields[9])}

    def flops(self):
        return {pin: value for pin, (kind, value) in self.sinks.items() if kind == "flop"}

    def ends(self):
        flops = self.flops()
        early = min(flops, key=flops.get)
        late = max(flops, key=flops.get)
        return early, late, flops[late] - flops[early]

    def time(self, pin, edge):
        if pin not in self.pins:
            raise CannotRun(f"{self.name}: pin {pin} is not on the traced tree")
        value = self.pins[pin][edge]
        if value is None:
            raise CannotRun(f"{self.name}: no {edge} arrival at {pin} from the rising gpu_clk edge")
        return value

    def path(self, sink):
        """Stages from the port to the sink, each a cell and the wire it drives."""
        stages = []
        pin = sink
        edge = "rise"
        while True:
            net = self.pins[pin]["net"] if pin in self.pins else None
            if net is None or net not in self.nets:
                raise CannotRun(f"{self.name}: pin {pin} is on no traced net")
            driver = self.nets[net]["driver"]
            if driver == "none" and net != "gpu_clk":
                raise CannotRun(f"{self.name}: clock net {net} has no driver")
            if driver == "none":
                stages.append({"instance": "gpu_clk", "cell": "port", "in_slew": 0.0, "cell_delay": 0.0,
                               "wire_delay": self.time(pin, edge), "net": net, "load_pin": pin})
                break
            instance, _ = driver.rsplit("/", 1)
            cell = self.pins[driver]["cell"]
            port = next((port for prefix, port in THROUGH if cell.startswith(prefix)), None)
            if port is None:
                raise CannotRun(f"{self.name}: {driver} ({cell}) drives the clock but is no buffer, "
                                "inverter or clock gate")
            input_pin = f"{instance}/{port}"
            input_edge = ("fall" if edge == "rise" else "rise") if cell.startswith("INV") else edge
            stages.append({"instance": instance, "cell": cell, "driver": driver, "edge": edge,
                           "in_slew": self.pins[input_pin][f"slew_{input_edge}"],
                           "cell_delay": self.time(driver, edge) - self.time(input_pin, input_edge),
                           "wire_delay": self.time(pin, edge) - self.time(driver, edge),
                           "net": net, "load_pin": pin})
            pin = input_pin
            edge = input_edge
        stages.reverse()
        return stages

    def net_loads(self, net):
        return {pin: self.pins[pin] for pin in self.net_pins.get(net, []) if pin != self.nets[net]["driver"]}


def read_parasitics(path, wanted):
    """Ground and coupling capacitance in fF and resistance in ohm of the wanted nets in a SPEF."""
    if not os.path.isfile(path):
        raise CannotRun(f"no parasitics {path}")
    names = {}
    found = {}
    current = None
    section = None
    scale = {"cap": 1.0, "res": 1.0}
    units = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale["cap" if line.startswith("*C") else "res"] = float(value) * units[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and current is None and " " in line.strip():
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in wanted:
                    names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                current = names.get(key, key if key in wanted else None)
                if current:
                    found[current] = {"ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                else:
                    current = ""
            elif line.startswith("*END"):
                current = ""
            elif current:
                fields = line.split()
                if fields and fields[0] in ("*CAP", "*RES", "*CONN"):
                    section = fields[0]
                elif section == "*CAP" and len(fields) == 3:
                    found[current]["ground"] += float(fields[2]) * scale["cap"]
                elif section == "*CAP" and len(fields) == 4:
                    found[current]["coupling"] += float(fields[3]) * scale["cap"]
                elif section == "*RES" and len(fields) == 4:
                    found[current]["resistance"] += float(fields[3]) * scale["res"]
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise CannotRun(f"{path}: no parasitics of {', '.join(missing[:3])}")
    return found


def read_swaps(database):
    """Repair stage's swap list beside the database: instance to (reason, master)."""
    path = os.path.join(os.path.dirname(database), "8_eco_swaps.txt")
    swaps = {}
    if os.path.basename(database) not in AFTER_REPAIR or not os.path.isfile(path):
        return None
    pattern = re.compile(r"^(\w+) (\{[^}]*\}|\S+) (\S+)$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = pattern.match(line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
            reason, instance, master = match.groups()
            swaps[instance.strip("{}").replace("\\", "")] = (reason, master)
    return swaps


# ----------------------------------------------------------------------
# Comparison of one register's path
# ----------------------------------------------------------------------

def load_change(before, after, net):
    """Named change of a net's load between the runs, or ''."""
    first = before.nets.get(net)
    second = after.nets.get(net)
    if first is None or second is None:
        return "net only in one run"
    parts = []
    if first["loads"] != second["loads"]:
        parts.append(f"fanout {first['loads']}->{second['loads']}")
    pin_change = second["pin_cap"] - first["pin_cap"]
    wire_change = second["wire_cap"] - first["wire_cap"]
    if abs(pin_change) >= 0.05:
        parts.append(f"pin cap {pin_change:+.2f} fF")
    if abs(wire_change) >= 0.05:
        layers = []
        for layer in sorted(set(first["layers"]) | set(second["layers"])):
            step = second["layers"].get(layer, 0.0) - first["layers"].get(layer, 0.0)
            if abs(step) >= 0.5:
                layers.append(f"{layer} {step:+.1f}")
        parts.append(f"wire cap {wire_change:+.2f} fF, length {second['length'] - first['length']:+.1f} um"
                     + (f" ({', '.join(layers)} um)" if layers else ", same layers"))
    if first["vias"] != second["vias"]:
        parts.append(f"vias {first['vias']}->{second['vias']}")
    if net in before.rc and net in after.rc:
        rc_first = before.rc[net]
        rc_second = after.rc[net]
        parts.append(f"ground {rc_first['ground']:.2f}->{rc_second['ground']:.2f} fF, "
                     f"coupling {rc_first['coupling']:.2f}->{rc_second['coupling']:.2f} fF, "
                     f"R {rc_first['resistance']:.0f}->{rc_second['resistance']:.0f} ohm")

    loads_before = before.net_loads(net)
    loads_after = after.net_loads(net)
    added = sorted(set(loads_after) - set(loads_before))
    removed = sorted(set(loads_before) - set(loads_after))
    if added:
        parts.append(f"{len(added)} load(s) joined: " + ", ".join(added[:3]) + (" ..." if len(added) > 3 else ""))
    if removed:
        parts.append(f"{len(removed)} load(s) left: " + ", ".join(removed[:3]) + (" ..." if len(removed) > 3 else ""))
    moved = []
    swapped = []
    for pin in set(loads_before) & set(loads_after):
        distance = (abs(loads_after[pin]["x"] - loads_before[pin]["x"])
                    + abs(loads_after[pin]["y"] - loads_before[pin]["y"]))
        if distance > 0.001:
            moved.append(distance)
        if loads_after[pin]["cell"] != loads_before[pin]["cell"]:
            swapped.append(f"{loads_before[pin]['cell']}->{loads_after[pin]['cell']}")
    if moved:
        parts.append(f"{len(moved)} load(s) moved, up to {max(moved):.2f} um")
    if swapped:
        kinds = {}
        for text in swapped:
            kinds[text] = kinds.get(text, 0) + 1
        parts.append("load cells swapped: " + ", ".join(f"{count} x {text}" for text, count in sorted(kinds.items())))
    return "; ".join(parts)


def moved_by(before, after, pin):
    if pin is None or pin not in before.pins or pin not in after.pins:
        return 0.0
    return (abs(after.pins[pin]["x"] - before.pins[pin]["x"])
            + abs(after.pins[pin]["y"] - before.pins[pin]["y"]))


def swap_reason(trees, swap_lists, instance):
    found = [f"{tree.name}'s repair stage swapped it as '{swaps[instance][0]}'"
             for tree, swaps in zip(trees, swap_lists) if swaps and instance in swaps]
    return ", ".join(found) or "in no swap list read"


def aligned(first, second):
    names_first = [stage["instance"] for stage in first]
    names_second = [stage["instance"] for stage in second]
    rows = []
    matcher = difflib.SequenceMatcher(a=names_first, b=names_second, autojunk=False)
    for tag, low_first, high_first, low_second, high_second in matcher.get_opcodes():
        if tag == "equal":
            for offset in range(high_first - low_first):
                rows.append((first[low_first + offset], second[low_second + offset]))
        else:
            for index in range(low_first, high_first):
                rows.append((first[index], None))
            for index in range(low_second, high_second):
                rows.append((None, second[index]))
    return rows


def compare_register(before, after, swap_lists, register):
    """Report lines and the largest named causes of one register's change."""
    path_before = before.path(register)
    path_after = after.path(register)
    lines = []
    header = (f"  {'Stage':<56} {'Cell ' + before.name:<22} {'Cell ' + after.name:<22} "
              f"{'Cell ps':>15} {'Wire ps':>15} {'Load fF':>15} {'Wire um':>15} {'Slew in ps':>15} {'Change':>7}")
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    causes = []
    for first, second in aligned(path_before, path_after):
        stage = first or second
        net = stage["net"]

        def pair(key, digits=1):
            values = []
            for tree, entry in ((before, first), (after, second)):
                if entry is None:
                    values.append("-")
                elif key in ("load", "length"):
                    fields = tree.nets[entry["net"]]
                    value = fields["pin_cap"] + fields["wire_cap"] if key == "load" else fields["length"]
                    values.append(f"{value:.{digits}f}")
                else:
                    values.append(f"{entry[key]:.{digits}f}")
            return f"{values[0]:>7}/{values[1]:<7}"

        total_first = (first["cell_delay"] + first["wire_delay"]) if first else 0.0
        total_second = (second["cell_delay"] + second["wire_delay"]) if second else 0.0
        change = total_second - total_first
        lines.append(f"  {stage['instance']:<56} {(first or {}).get('cell', '-'):<22} {(second or {}).get('cell', '-'):<22} "
                     f"{pair('cell_delay')} {pair('wire_delay')} {pair('load', digits=2)} {pair('length')} "
                     f"{pair('in_slew')} {change:+7.2f}")

        # Named causes of this stage
        reasons = []
        if first is None or second is None:
            reasons.append(f"{stage['instance']} ({stage['cell']}) only in {after.name if first is None else before.name}")
        else:
            if first["cell"] != second["cell"]:
                reasons.append(f"{first['cell']}->{second['cell']} ({swap_reason((before, after), swap_lists, stage['instance'])})")
            moved = moved_by(before, after, first.get("driver"))
            if moved:
                reasons.append(f"{stage['instance']} moved {moved:.2f} um")
            if first["load_pin"] == register:
                moved = moved_by(before, after, register)
                reasons.append(f"register moved {moved:.2f} um" if moved else "register not moved")
            cell_change = second["cell_delay"] - first["cell_delay"]
            wire_change = second["wire_delay"] - first["wire_delay"]
            slew_change = second["in_slew"] - first["in_slew"]
            if abs(cell_change) >= NOISE:
                reasons.append(f"cell {cell_change:+.2f} ps"
                               + (f" (input slew {slew_change:+.1f} ps)" if abs(slew_change) >= 0.5 else ""))
            if abs(wire_change) >= NOISE:
                reasons.append(f"wire {wire_change:+.2f} ps to {second['load_pin']}")
            loads = load_change(before, after, net)
            if loads and (abs(cell_change) >= NOISE or abs(wire_change) >= NOISE):
                reasons.append(f"net {net}: {loads}")
        if abs(change) >= NOISE or (first and second and first["cell"] != second["cell"]) \
                or stage["load_pin"] == register:
            for reason in reasons:
                lines.append(f"      {reason}")
            causes.append((change, stage["instance"], reasons))

    arrival_before = before.sinks[register][1]
    arrival_after = after.sinks[register][1]
    summed_before = sum(stage["cell_delay"] + stage["wire_delay"] for stage in path_before)
    summed_after = sum(stage["cell_delay"] + stage["wire_delay"] for stage in path_after)
    lines.append(f"  {'arrival at the register':<56} {'':<22} {'':<22} "
                 f"{summed_before:>7.2f}/{summed_after:<7.2f} figure {arrival_before:.2f}/{arrival_after:.2f}, "
                 f"change {arrival_after - arrival_before:+.2f} ps")
    if abs(summed_before - arrival_before) > 0.01 or abs(summed_after - arrival_after) > 0.01:
        raise CannotRun(f"{register}: stage delays do not add up to the figure's arrival")
    causes.sort(key=lambda cause: -abs(cause[0]))
    return lines, arrival_before, arrival_after, causes


def short_cause(causes):
    named = [f"{instance} {change:+.1f}" for change, instance, _ in causes[:3] if abs(change) >= NOISE]
    return ", ".join(named) or "no stage changed"


def skew_change(before, after, ends):
    """Skew change split into the ends' own changes, the change of end register and the common path."""
    lines = ["Skew change (ps)"]
    early_before, late_before, skew_before = before.ends()
    early_after, late_after, skew_after = after.ends()
    lines.append(f"  {before.name} skew {skew_before:.2f}, {after.name} skew {skew_after:.2f}, "
                 f"change {skew_after - skew_before:+.2f} = late end {end_change(before, after, late_before, late_after):+.2f} "
                 f"- early end {end_change(before, after, early_before, early_after):+.2f}")
    for side, first, second in (("late", late_before, late_after), ("early", early_before, early_after)):
        own = after.sinks[first][1] - before.sinks[first][1]
        switch = after.sinks[second][1] - after.sinks[first][1]
        lines.append(f"  {side} end: {before.name}'s end register changed by {own:+.2f}, "
                     f"and {after.name}'s end register lies {switch:+.2f} from it in {after.name}")

    paths = [tree.path(register) for tree in (before, after) for _, _, register in ends]
    common = 0
    while all(len(path) > common for path in paths) \
            and len({path[common]["instance"] for path in paths}) == 1:
        common += 1
    if common and paths[0][common - 1]["cell"] != "port":
        last = paths[0][common - 1]
        change = after.time(last["driver"], last["edge"]) - before.time(last["driver"], last["edge"])
        lines.append(f"  common path of every end, port to {last['instance']} output: {change:+.2f} "
                     "in every end, so none in the skew")
    return lines


def tree_changes(before, after):
    """Differences of the whole gpu_clk tree: cells, their places and the registers on it."""
    def instances(tree):
        found = {}
        for pin, fields in tree.pins.items():
            if fields["cell"] != "port":
                found[pin.rsplit("/", 1)[0]] = fields
        return found

    first = instances(before)
    second = instances(after)
    lines = ["Tree differences"]
    for label, kind in (("registers", True), ("tree cells", False)):
        group_first = {name for name, fields in first.items() if is_register(fields["cell"]) == kind}
        group_second = {name for name, fields in second.items() if is_register(fields["cell"]) == kind}
        common = sorted(group_first & group_second)
        moved = [(moved_by_fields(first[name], second[name]), name) for name in common
                 if moved_by_fields(first[name], second[name]) > 0.001]
        swapped = [name for name in common if first[name]["cell"] != second[name]["cell"]]
        lines.append(f"  {label}: {len(common)} in both, {len(group_first - group_second)} only in {before.name}, "
                     f"{len(group_second - group_first)} only in {after.name}, {len(moved)} moved, "
                     f"{len(swapped)} of another master")
        if kind:
            kinds = {}
            for name in swapped:
                key = f"{first[name]['cell']}->{second[name]['cell']}"
                kinds[key] = kinds.get(key, 0) + 1
            for key, count in sorted(kinds.items()):
                lines.append(f"    {count} x {key}")
            leaves = sum(first[name]["net"] != second[name]["net"] for name in common)
            lines.append(f"    {leaves} on another leaf net")
        else:
            for distance, name in sorted(moved, reverse=True):
                lines.append(f"    moved {distance:5.2f} um  {name}")
            for name in swapped:
                lines.append(f"    {first[name]['cell']}->{second[name]['cell']}  {name}")
    return lines


def is_register(cell):
    return "DFF" in cell or cell.startswith("SDF") or cell.startswith("fakeram")


def moved_by_fields(first, second):
    return abs(second["x"] - first["x"]) + abs(second["y"] - first["y"])


def end_change(before, after, first, second):
    return after.sinks[second][1] - before.sinks[first][1]


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Ends of the gpu_clk skew figure and their clock paths in two runs")
    parser.add_argument("--before", required=True, help="NAME=DATABASE of the earlier run")
    parser.add_argument("--after", required=True, help="NAME=DATABASE of the later run")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/skew_trace", help="folder for the tool runs and the report")
    parser.add_argument("--reuse", action="store_true", help="read the tool runs' output already in WORK")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    arguments = parser.parse_args()

    trees = []
    swap_lists = []
    try:
        for text in (arguments.before, arguments.after):
            if "=" not in text:
                raise CannotRun(f"{text}: expected NAME=DATABASE")
            name, database = text.split("=", 1)
            if not os.path.isfile(database):
                raise CannotRun(f"no database {database}")
            work = os.path.join(arguments.work, name)
            if not arguments.reuse:
                run_trace(database, work, arguments.sdc, arguments.threads, arguments.timeout)
            tree = Tree(name, os.path.join(work, "clock_tree.txt"))
            if os.path.abspath(tree.database) != os.path.abspath(database):
                raise CannotRun(f"{work} holds a trace of {tree.database}, not of {database}")
            trees.append(tree)
            swap_lists.append(read_swaps(database))
        before, after = trees

        lines = ["gpu_clk skew ends and clock paths, written by scripts/skew_trace.py", ""]
        for tree, swaps in zip(trees, swap_lists):
            lines.append(f"{tree.name:<8} {tree.database} ({tree.parasitics} parasitics, "
                         f"swap list {'read' if swaps is not None else 'none'})")
        lines.append("Arrivals are SS, propagated, no derate, midway between early and late, as in the design figures.")
        lines.append("")

        lines.append(f"{'Run':<8} {'Skew ps':>8} {'Early ps':>9} {'Late ps':>9}  Early end / late end")
        ends = []
        for tree in trees:
            early, late, skew = tree.ends()
            flops = tree.flops()
            lines.append(f"{tree.name:<8} {skew:>8.2f} {flops[early]:>9.2f} {flops[late]:>9.2f}  {early} / {late}")
            ends.append((tree.name, "early", early))
            ends.append((tree.name, "late", late))
        lines.append("")

        for tree in trees:
            spef = os.path.join(arguments.work, tree.name, "trace.spef")
            if tree.parasitics == "extracted":
                wanted = {stage["net"] for _, _, register in ends for stage in tree.path(register)}
                tree.rc = read_parasitics(spef, wanted)
        summary = []
        traced = {}
        for name, side, register in ends:
            if register in traced:
                summary.append((f"{side} ({name})",) + traced[register])
                lines.append(f"{side.capitalize()} end of {name}: {register}, traced above")
                lines.append("")
                continue
            lines.append(f"{side.capitalize()} end of {name}: {register}")
            for tree in trees:
                if register not in tree.sinks:
                    raise CannotRun(f"{register} is no gpu_clk register in {tree.name}")
            path_lines, first, second, causes = compare_register(before, after, swap_lists, register)
            lines.extend(path_lines)
            lines.append("")
            traced[register] = (register, first, second, causes)
            summary.append((f"{side} ({name})", register, first, second, causes))

        lines.extend(tree_changes(before, after))
        lines.append("")
        lines.extend(skew_change(before, after, ends))
        lines.append("")
        lines.append("End summary (ps)")
        lines.append(f"{'End':<14} {'Register':<58} {before.name:>8} {after.name:>8} {'Change':>7}  Cause")
        for end, register, first, second, causes in summary:
            lines.append(f"{end:<14} {register:<58} {first:>8.2f} {second:>8.2f} {second - first:>+7.2f}  "
                         f"{short_cause(causes)}")
    except CannotRun as error:
        print(f"skew_trace: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.work, "report.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
