#!/usr/bin/env python3
# ======================================================================
# rtl_lockstep.py
# Unit RTL against its synthesized gates, cycle by cycle
# ======================================================================

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from check_run import CannotRun, run
from xprop_check import kit_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_LIBS = ("fakeram7_64x28", "fakeram_256x128")
REPORTED = 20

# Each run is (stimulus, seed). A stimulus fixes the high rate of some
# one-bit inputs in eighths and the share of cycles in which a bus is zero.
# Other one-bit inputs change rate every 500 cycles.
UNITS = {
    # The eight tile lists are one module, but each was mapped on its own
    # and their gates differ, so all eight run beside one RTL instance.
    "tile_list": {
        "cycles": 5000,
        "runs": [("mixed", 1), ("mixed", 2), ("mixed", 3), ("mixed", 4)],
        "stimulus": {"mixed": {}},
        "cover": [("pushes",      "rtl.push"),
                  ("pops",        "rtl.head_pop && rtl.head_valid"),
                  ("SRAM reads",  "rtl.sram_read"),
                  ("full cycles", "rtl.full")],
    },
    # The tiles stimulus keeps pass jobs rare, so that tile jobs of every
    # length follow each other and the burst length reaches bit 7.
    "axi_write_master": {
        "cycles": 8000,
        "runs": [("mixed", 2), ("mixed", 3),
                 ("tiles", 11), ("tiles", 12), ("tiles", 21), ("tiles", 22)],
        "stimulus": {
            "mixed": {},
            "tiles": {"level": {"axi_awready": 6, "axi_wready": 7, "done_valid": 7,
                                "pool_valid": 7, "pass_job_valid": 1},
                      "zero": {"done_beats": 10}},
        },
        "cover": [("tile bursts",   "rtl.address_push && rtl.address_kind == 2'd0"),
                  ("bitmap bursts", "rtl.address_push && rtl.address_kind == 2'd1"),
                  ("fence bursts",  "rtl.address_push && rtl.address_kind == 2'd2"),
                  ("length bit 7",  "rtl.address_push && rtl.burst_length[7]")],
    },
}


# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------

def unit_instances(modules, unit):
    names = sorted(name for name in modules if name.split("$")[0] == unit)
    if not names:
        raise CannotRun(f"no module {unit} in the synthesized netlist")
    return names


def read_flops(module, instance):
    flops = []
    for cell, body in sorted(module["cells"].items()):
        if not body["type"].startswith("DFF"):
            continue
        if not cell.endswith("_reg"):
            raise CannotRun(f"unknown register: flip-flop {cell} in {instance} has no register name")
        pins = body["connections"]
        if "QN" in pins:
            flops.append((cell[:-4], "QN"))
        elif "Q" in pins:
            flops.append((cell[:-4], "Q"))
        else:
            raise CannotRun(f"flip-flop {cell} ({body['type']}) in {instance} has no Q or QN")
    return flops


def read_ports(module):
    ports = []
    for name, body in module["ports"].items():
        ports.append((body["direction"], name, len(body["bits"])))
    return ports


def write_gate_netlists(json_path, renames, out_dir):
    script = os.path.join(out_dir, "gates.ys")
    netlist = os.path.join(out_dir, "gates.v")
    with open(script, "w") as file:
        file.write(f"read_json {json_path}\n")
        for old, new in renames:
            file.write(f"rename {old} {new}\n")
        file.write(f"select {' '.join(new for _, new in renames)}\n")
        file.write(f"write_verilog -selected -noattr -noexpr -nohex -nodec {netlist}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "gates.log"), 600)
    return netlist


# ----------------------------------------------------------------------
# Register recoding by synthesis
# ----------------------------------------------------------------------

def synthesis_recoding(unit, sources, out_dir):
    """Memory widening and state encodings that synthesis gives the unit.

    The unit is run alone through the generic steps of the project's
    synthesis up to memory mapping, with the same reader options, and the
    widening and state recoding are read from the log and the design.
    """
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    script = os.path.join(out_dir, f"{unit}_recoding.ys")
    log_path = os.path.join(out_dir, f"{unit}_recoding.log")
    design = os.path.join(out_dir, f"{unit}_recoding.json")
    with open(script, "w") as file:
        for macro in MACRO_LIBS:
            file.write(f"read_liberty -lib {platform}/lib/NLDM/{macro}.lib\n")
        file.write("read_slang --ignore-assertions --keep-hierarchy --top " + unit
                   + " --blackboxed-module clock_gate"
                   + "".join(f" --blackboxed-module {macro}" for macro in MACRO_LIBS)
                   + " " + " ".join(sources) + "\n")
        file.write(f"hierarchy -check -top {unit}\n")
        file.write(f"synth -top {unit} -flatten -noabc -run begin:fine\n")
        file.write(f"write_json {design}\n")
    run(["yosys", "-q", "-l", log_path, "-s", script], os.path.join(out_dir, f"{unit}_recoding.out"), 300)

    text = open(log_path).read()
    factors = {}
    for memory, module, factor in re.findall(
            r"Widening base width of memory (\S+) in module (\S+) by factor (\d+)", text):
        factors[memory.lstrip("\\")] = int(factor)

    widths = {}
    for module in json.load(open(design))["modules"].values():
        for cell in module["cells"].values():
            if cell["type"].startswith("$mem"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                widths[memory] = int(cell["parameters"]["WIDTH"], 2)
    memories = {}
    for memory, factor in factors.items():
        if memory not in widths or widths[memory] % factor:
            raise CannotRun(f"widened memory {memory} of {unit} has no width in {design}")
        memories[memory] = (factor, widths[memory] // factor)

    # Unused code bits are don't-care in the table, and the state register
    # holds them at zero.
    states = {}
    pattern = (r"Recoding FSM `\$fsm\$\\(\S+?)\$\d+' from module `\S+' using `[^']*' encoding:\n"
               r"(?:  mapping [^\n]*\n)?((?:  [01x]+ -> [01\-]+\n)+)")
    for register, table in re.findall(pattern, text):
        codes = []
        for value, code in re.findall(r"([01x]+) -> ([01\-]+)", table):
            codes.append((value, code.replace("-", "0")))
        states[register] = codes
    if text.count("Recoding FSM") != len(states):
        raise CannotRun(f"state recoding of {unit} not understood, see {log_path}")
    return memories, states


def recoding_in_netlist(memories, states, instances):
    """Keep the recoding that the gate names show, and pair the rest by name."""
    highest = {}
    for _, flops in instances:
        for name, _ in flops:
            base, indices = split_name(name)
            if indices:
                highest[base] = max(highest.get(base, 0), indices[-1])
    kept_memories = {memory: shape for memory, shape in memories.items()
                     if highest.get(memory, 0) >= shape[1]}
    kept_states = {register: codes for register, codes in states.items()
                   if highest.get(register, 0) >= len(codes[0][0])}
    for name in sorted(set(memories) - set(kept_memories)) + sorted(set(states) - set(kept_states)):
        print(f"note: {name} keeps its RTL shape in this netlist and is paired by name")
    return kept_memories, kept_states


# ----------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------

def split_name(name):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]


def view_name(base):
    return "view_" + re.sub(r"\W", "_", base)


def pair(name, memories, states, views):
    """The RTL expression that a gate flip-flop of this name holds."""
    base, indices = split_name(name)
    if base in states and len(indices) == 1:
        terms = []
        for value, code in states[base]:
            bit = code[len(code) - 1 - indices[0]] if indices[0] < len(code) else None
            if bit is None:
                return None
            terms.append(f"rtl.{base} == {len(value)}'b{value} ? 1'b{bit} :")
        return "(" + " ".join(terms) + " 1'bx)"
    if len(indices) == 2:
        word, bit = indices
        if base in memories:
            factor, width = memories[base]
            return f"rtl.{base}[{word * factor + bit // width}][{bit % width}]"
        return f"rtl.{base}[{word}][{bit}]"
    if len(indices) == 1:
        views[base] = max(views.get(base, 0), indices[0] + 1)
        return f"{view_name(base)}[{indices[0]}]"
    if not indices:
        return f"rtl.{base}"
    return None


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def bench(unit, ports, instances, memories, states, settings):
    inputs = [(name, size) for direction, name, size in ports
              if direction == "input" and name not in ("clk", "rst_n")]
    outputs = [(name, size) for direction, name, size in ports if direction == "output"]
    output_bits = sum(size for _, size in outputs)

    pairs = []
    views = {}
    for label, flops in instances:
        for name, pin in flops:
            expected = pair(name, memories, states, views)
            if expected is None:
                raise CannotRun(f"unknown register: {name} of {unit} pairs with no RTL register")
            actual = f"{label}.{escaped(name + '_reg')}.{pin}"
            pairs.append((f"{label} {name}", expected, ("~" if pin == "QN" else "") + actual))

    lines = ["`timescale 1ns/1ps", "", "module lockstep;", ""]
    lines.append("    logic clk = 0;")
    lines.append("    logic rst_n = 0;")
    for name, size in inputs:
        lines.append(f"    logic [{size - 1}:0] {name};")
    for name, size in outputs:
        lines.append(f"    wire [{size - 1}:0] rtl_{name};")
        for label, _ in instances:
            lines.append(f"    wire [{size - 1}:0] {label}_{name};")
    lines.append("")

    def connections(prefix):
        items = [".clk(clk)", ".rst_n(rst_n)"]
        items += [f".{name}({name})" for name, _ in inputs]
        items += [f".{name}({prefix}_{name})" for name, _ in outputs]
        return ", ".join(items)

    lines.append(f"    {unit} rtl ({connections('rtl')});")
    for label, _ in instances:
        lines.append(f"    {unit}_{label} {label} ({connections(label)});")
    lines.append("")

    # Register pairs
    for base, size in sorted(views.items()):
        lines.append(f"    wire [{size - 1}:0] {view_name(base)} = rtl.{base};")
    lines.append(f"    string register_name [{len(pairs)}];")
    lines.append(f"    bit register_seen [{len(pairs)}];")
    lines.append("")

    # Outputs
    concatenation = ", ".join(f"rtl_{name}" for name, _ in outputs)
    lines.append(f"    wire [{output_bits - 1}:0] rtl_outputs = {{{concatenation}}};")
    for label, _ in instances:
        concatenation = ", ".join(f"{label}_{name}" for name, _ in outputs)
        lines.append(f"    wire [{output_bits - 1}:0] {label}_outputs = {{{concatenation}}};")
    lines.append(f"    string output_name [{output_bits}];")
    lines.append("")

    lines.append("    integer seed = 1, cycle = 0;")
    lines.append("    longint register_bits = 0, register_errors = 0, output_bits = 0, output_errors = 0;")
    for name, size in inputs:
        if size == 1:
            lines.append(f"    integer level_{name} = 4, fixed_{name};")
        else:
            lines.append(f"    integer zero_{name};")
    lines.append("")

    lines.append("    initial begin")
    for index, (label, _, _) in enumerate(pairs):
        lines.append(f"        register_name[{index}] = \"{label}\";")
    position = output_bits
    for name, size in outputs:
        position -= size
        for bit in range(size):
            lines.append(f"        output_name[{position + bit}] = \"{name}[{bit}]\";")
    lines.append("    end")
    lines.append("")

    # Stimulus, applied 1 ns after the rising edge
    lines.append("    always #5 clk = ~clk;")
    lines.append("")
    lines.append("    task automatic drive;")
    for name, size in inputs:
        if size == 1:
            lines.append(f"        if (fixed_{name} >= 0) begin")
            lines.append(f"            {name} = ($unsigned($random(seed)) % 8) < fixed_{name};")
            lines.append("        end else begin")
            lines.append(f"            if (cycle % 500 == 0) level_{name} = $unsigned($random(seed)) % 9;")
            lines.append(f"            {name} = ($unsigned($random(seed)) % 8) < level_{name};")
            lines.append("        end")
        else:
            words = ", ".join(["$random(seed)"] * ((size + 31) // 32))
            lines.append(f"        {name} = {size}'({{{words}}});")
            lines.append(f"        if ($unsigned($random(seed)) % 100 < zero_{name}) {name} = '0;")
    lines.append("        rst_n = cycle >= 3 && ($unsigned($random(seed)) % 5000 != 0);")
    lines.append("    endtask")
    lines.append("")

    # Comparison at the falling edge, RTL unknowns matching either value
    lines.append("    task report(input integer index, input logic expected, input logic actual);")
    lines.append("        register_errors++;")
    lines.append(f"        if (register_errors <= {REPORTED})")
    lines.append("            $display(\"REGISTER cycle %0d %s rtl %b gate %b\", cycle, "
                 "register_name[index], expected, actual);")
    lines.append("    endtask")
    lines.append("")

    lines.append("    task compare;")
    for index, (_, expected, actual) in enumerate(pairs):
        lines.append(f"        if ({expected} === 1'b0 || {expected} === 1'b1) begin")
        lines.append(f"            register_bits++; register_seen[{index}] = 1;")
        lines.append(f"            if ({actual} !== {expected}) report({index}, {expected}, {actual});")
        lines.append("        end")
    for label, _ in instances:
        lines.append(f"        if ({label}_outputs === rtl_outputs) output_bits += {output_bits};")
        lines.append(f"        else for (int i = 0; i < {output_bits}; i++) begin")
        lines.append("            if (rtl_outputs[i] === 1'b0 || rtl_outputs[i] === 1'b1) begin")
        lines.append("                output_bits++;")
        lines.append(f"                if ({label}_outputs[i] !== rtl_outputs[i]) begin")
        lines.append("                    output_errors++;")
        lines.append(f"                    if (output_errors <= {REPORTED})")
        lines.append(f"                        $display(\"OUTPUT cycle %0d {label} %s rtl %b gate %b\", cycle, "
                     f"output_name[i], rtl_outputs[i], {label}_outputs[i]);")
        lines.append("                end")
        lines.append("            end")
        lines.append("        end")
    lines.append("    endtask")
    lines.append("")

    # Stimulus coverage
    for index, (_, condition) in enumerate(settings["cover"]):
        lines.append(f"    integer cover_{index} = 0;")
        lines.append(f"    always @(posedge clk) if (rst_n === 1'b1 && ({condition}) === 1'b1) cover_{index}++;")
    lines.append("")

    lines.append("    initial begin")
    lines.append("        void'($value$plusargs(\"seed=%d\", seed));")
    for name, size in inputs:
        if size == 1:
            lines.append(f"        if (!$value$plusargs(\"level_{name}=%d\", fixed_{name})) fixed_{name} = -1;")
        else:
            lines.append(f"        if (!$value$plusargs(\"zero_{name}=%d\", zero_{name})) zero_{name} = 0;")
    lines.append("        drive();")
    lines.append(f"        repeat ({settings['cycles']}) begin")
    lines.append("            @(posedge clk);")
    lines.append("            #1 cycle++;")
    lines.append("            drive();")
    lines.append("            @(negedge clk);")
    lines.append("            if (cycle > 4) compare();")
    lines.append("        end")
    lines.append(f"        for (int i = 0; i < {len(pairs)}; i++)")
    lines.append("            if (register_seen[i]) $display(\"SEEN %0d\", i);")
    for index, (label, _) in enumerate(settings["cover"]):
        lines.append(f"        $display(\"COVER {index} %0d\", cover_{index});")
    lines.append("        $display(\"RESULT cycles %0d register_bits %0d register_errors %0d "
                 "output_bits %0d output_errors %0d\", cycle, register_bits, register_errors, "
                 "output_bits, output_errors);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [label for label, _, _ in pairs]


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def plusargs(settings, stimulus, seed):
    arguments = [f"+seed={seed}"]
    for name, level in settings["stimulus"][stimulus].get("level", {}).items():
        arguments.append(f"+level_{name}={level}")
    for name, percent in settings["stimulus"][stimulus].get("zero", {}).items():
        arguments.append(f"+zero_{name}={percent}")
    return arguments


def read_result(log_path, covers):
    result = None
    seen = set()
    counts = [0] * covers
    messages = []
    for line in open(log_path):
        fields = line.split()
        if fields[:1] == ["RESULT"]:
            result = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif fields[:1] == ["SEEN"]:
            seen.add(int(fields[1]))
        elif fields[:1] == ["COVER"]:
            counts[int(fields[1])] = int(fields[2])
        elif fields[:1] in (["REGISTER"], ["OUTPUT"]):
            messages.append(line.rstrip())
    if result is None:
        raise CannotRun(f"simulation ended early, see {log_path}")
    return result, seen, counts, messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-dir", required=True, help="folder of the hierarchical netlist")
    parser.add_argument("--design", default="oilbird_rsv")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    failures = []
    try:
        json_path = os.path.join(args.synth_dir, f"{args.design}.hier.json")
        if not os.path.isfile(json_path):
            raise CannotRun(f"no netlist {json_path}")
        for path in args.models:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        sources = json.load(open(os.path.join(ROOT, "design.json")))["files"]
        sources = [os.path.join(ROOT, path) for path in sources]

        modules = json.load(open(json_path))["modules"]
        units = {}
        renames = []
        for unit in UNITS:
            instances = []
            for number, instance in enumerate(unit_instances(modules, unit)):
                label = f"gate{number}"
                instances.append((label, read_flops(modules[instance], instance)))
                renames.append((instance, f"{unit}_{label}"))
            ports = read_ports(modules[unit_instances(modules, unit)[0]])
            units[unit] = (ports, instances)
        gates = write_gate_netlists(json_path, renames, args.out)
        cells = kit_cell_models(gates, args.out)

        jobs = []
        labels = {}
        for unit, (ports, instances) in units.items():
            settings = UNITS[unit]
            unit_dir = os.path.join(args.out, unit)
            os.makedirs(unit_dir, exist_ok=True)
            memories, states = recoding_in_netlist(*synthesis_recoding(unit, sources, unit_dir), instances)
            text, labels[unit] = bench(unit, ports, instances, memories, states, settings)
            testbench = os.path.join(unit_dir, "lockstep.sv")
            with open(testbench, "w") as file:
                file.write(text)
            image = os.path.join(unit_dir, "lockstep.vvp")
            log_path = os.path.join(unit_dir, "build.log")
            try:
                run(["iverilog", "-g2012", "-o", image, "-s", "lockstep", testbench, gates]
                    + cells + args.models + sources, log_path, args.timeout)
            except CannotRun:
                unbound = re.findall(r"Unable to bind \S+ `([^']*)'", open(log_path).read())
                if unbound:
                    raise CannotRun(f"unknown register in {unit}: {', '.join(sorted(set(unbound)))}")
                raise
            for stimulus, seed in settings["runs"]:
                run_log = os.path.join(unit_dir, f"{stimulus}_{seed}.log")
                command = ["vvp", "-n", image] + plusargs(settings, stimulus, seed)
                jobs.append((unit, run_log, command))

        # Longest runs first
        jobs.reverse()
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = [pool.submit(run, command, run_log, args.timeout) for _, run_log, command in jobs]
            for future in futures:
                future.result()

        totals = {}
        for unit, run_log, _ in jobs:
            result, seen, counts, messages = read_result(run_log, len(UNITS[unit]["cover"]))
            total = totals.setdefault(unit, {"runs": 0, "cycles": 0, "bits": 0, "register_errors": 0,
                                             "output_errors": 0, "seen": set(),
                                             "cover": [0] * len(counts)})
            total["runs"] += 1
            total["cycles"] += result["cycles"]
            total["bits"] += result["register_bits"] + result["output_bits"]
            total["register_errors"] += result["register_errors"]
            total["output_errors"] += result["output_errors"]
            total["seen"] |= seen
            total["cover"] = [a + b for a, b in zip(total["cover"], counts)]
            for message in messages[:5]:
                print(f"{unit}: {os.path.basename(run_log)}: {message}")

    except CannotRun as error:
        print(f"rtl_lockstep: cannot run: {error}")
        print("RTL LOCKSTEP FAIL")
        return 2

    print(f"{'unit':18s} {'gates':>5s} {'runs':>4s} {'cycles':>8s} {'bits compared':>14s} "
          f"{'register errors':>15s} {'output errors':>13s}")
    for unit, total in totals.items():
        instances = len(units[unit][1])
        print(f"{unit:18s} {instances:5d} {total['runs']:4d} {total['cycles']:8d} {total['bits']:14d} "
              f"{total['register_errors']:15d} {total['output_errors']:13d}")
        if total["register_errors"] or total["output_errors"]:
            failures.append(f"{unit}: gates differ from the RTL")
        never = [label for index, label in enumerate(labels[unit]) if index not in total["seen"]]
        if never:
            failures.append(f"{unit}: {len(never)} flip-flops never compared, "
                            f"the RTL held them unknown ({', '.join(never[:4])})")
        cover = ", ".join(f"{label} {count}" for (label, _), count in zip(UNITS[unit]["cover"], total["cover"]))
        print(f"{'':18s} stimulus reached: {cover}")
        if 0 in total["cover"]:
            failures.append(f"{unit}: the stimulus missed a case")
    print(f"total {time.time() - start:.0f} s")
    for failure in failures:
        print(failure)
    if failures:
        print("RTL LOCKSTEP FAIL")
        return 1
    print("RTL LOCKSTEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
