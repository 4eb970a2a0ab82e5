#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py
# Shifts known patterns through every stitched scan chain
# ======================================================================

import argparse
import glob
import os
import re
import sys
import time

from chain_list import read_chain_list
from check_run import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_shift_tb.sv")

# Stimulus per chain: 0011 repeated, one walking 1, then a maximal
# 16-bit LFSR sequence. Sixteen snapshots of that sequence give every
# flop of a chain a different signature, so a misplaced flop is found.
ALTERNATING_CYCLES = 64
WALKING_CYCLES = 64
SNAP_COUNT = 16
LFSR_TAPS = (16, 15, 13, 4)
LFSR_STRIDE = 3803
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
TIED_LOW = "1'b0"
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

def read_chains(path):
    chains = read_chain_list(path)
    for chain in chains:
        if chain["edge"] != "rise":
            raise CannotRun(f"{path}:{chain['line']}: chain {chain['index']} shifts on {chain['edge']}, "
                            "only rising-edge chains are simulated")
    if not chains:
        raise CannotRun(f"{path}: no chain")
    seen = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun(f"{path}:{chain['line']}: chain {chain['index']} lists "
                            f"{len(chain['flops'])} flops for length {chain['length']}")
        for flop in chain["flops"]:
            if flop in seen:
                raise CannotRun(f"{path}: {flop} is listed in chains {seen[flop]} "
                                f"and {chain['index']}")
            seen[flop] = chain["index"]
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    text = open(path).read()
    match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(top), text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    module = match.group(0)

    instances = {}
    masters = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in VERILOG_KEYWORDS:
            continue
        pins = dict(PIN.findall(body.strip()))
        instances[plain(name)] = (cell, name, pins)
        masters[cell] = max(masters.get(cell, 0), len(pins))

    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", module, re.MULTILINE)
    names = set()
    for declaration in ports:
        names.update(re.findall(r"(\w+)\s*(?:,|;)", declaration))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.*?)=(.*?);", module, re.MULTILINE))
    header = module[:module.index(";") + 1]
    return {"instances": instances, "masters": masters, "ports": ports, "port_names": names,
            "assigns": assigns, "header": header}


def token(net):
    return net + " " if net.startswith("\\") else net


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_cell_models(masters, macros, out_dir, timeout):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "lib", "NLDM")
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            if match.group(1) not in VT_NAMES:
                raise CannotRun(f"cell {master} has an unknown threshold suffix")
            flavours.add(match.group(1))

    liberty = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(
                lib_dir, f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no {group} {VT_NAMES[flavour]} SS Liberty in {lib_dir}")
            liberty.append(found[-1])

    # Liberty gives no function for the clock gate's latch, so the ICG
    # models are written here and the Liberty ones are dropped.
    cells_path = os.path.join(out_dir, "cells.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as file:
        for path in liberty:
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write("delete ICG*\n")
        file.write("opt -purge\n")
        file.write(f"write_verilog -noattr {cells_path}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"), timeout)

    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(cells_path).read(), re.MULTILINE))
    defined |= set(macros)
    extra = []
    physical = set()
    for master, pin_count in sorted(masters.items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif pin_count == 0:
            physical.add(master)
        else:
            raise CannotRun(f"no model for cell {master}")
    with open(os.path.join(out_dir, "cells_extra.v"), "w") as file:
        file.write("".join(extra))
    return [cells_path, os.path.join(out_dir, "cells_extra.v")], physical


def drop_physical(instances, physical):
    """Removes tap, fill and decap instances and counts them by family."""
    dropped = {}
    for name, (cell, _, _) in list(instances.items()):
        if cell in physical:
            del instances[name]
            family = re.match(r"^[A-Z]*", cell).group(0) or cell
            dropped[family] = dropped.get(family, 0) + 1
    return dropped


def macro_names(model_paths):
    names = []
    for path in model_paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no macro model {path}")
        names += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE)
    return names


# ----------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule",
                                     text, re.MULTILINE | re.DOTALL):
            pins = {}
            for direction, pin in re.findall(
                    r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                    body):
                pins[pin] = direction
            directions[name] = pins
    return directions


def is_scan_flop(pins):
    return "SI" in pins and "SE" in pins and "D" in pins


def shift_cone(netlist, directions, chains, probes, width, out_path):
    """Cells that can reach a chain while scan_en is 1."""
    instances = netlist["instances"]
    assigns = netlist["assigns"]
    driver = {}
    for name, (cell, _, pins) in instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output" and net:
                driver[net] = name

    # With scan_en at 1 a scan flop loads SI and a clock gate is open, so
    # D and ENA are cut and tied low. A flop whose SE is not 1 then loads
    # 0 and fails the check instead of loading its functional cone.
    def followed(cell, pins):
        if is_scan_flop(pins):
            return ["SI", "SE", "CLK"]
        if cell.startswith("ICG"):
            return ["SE", "CLK"]
        return [pin for pin in pins if directions[cell].get(pin) == "input"]

    kept = set()
    pending = []
    for chain in chains:
        pending.append(f"scan_out[{chain['scan_out']}]")
        for flop in chain["flops"]:
            kept.add(flop)
            cell, _, pins = instances[flop]
            pending += [pins.get(pin, "") for pin in followed(cell, pins)]
    seen = set()
    kept_assigns = {}
    while pending:
        net = pending.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        if net in assigns:
            kept_assigns[net] = assigns[net]
            pending.append(assigns[net])
        elif net in driver and driver[net] not in kept:
            name = driver[net]
            kept.add(name)
            cell, _, pins = instances[name]
            pending += [pins.get(pin, "") for pin in followed(cell, pins)]

    nets = set(seen) | set(kept_assigns.values())
    buses = {}
    scalars = set()
    for name in kept:
        nets.update(instances[name][2].values())
    for net in nets:
        if not net or net[0].isdigit() or net.startswith("{"):
            continue
        if net.startswith("\\"):
            scalars.add(net)
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", net)
        base = match.group(1) if match else net
        if base in netlist["port_names"]:
            continue
        if match:
            buses[base] = max(buses.get(base, 0), int(match.group(2)))
        else:
            scalars.add(net)

    # The flop outputs leave on an extra port, which is quicker in
    # Verilator than one hierarchical reference per flop.
    with open(out_path, "w") as file:
        file.write(netlist["header"].replace("(", "(scan_probe, ", 1) + "\n")
        for declaration in netlist["ports"]:
            file.write(declaration.strip() + "\n")
        file.write(f"output [{width - 1}:0] scan_probe;\n")
        for index, net in enumerate(probes):
            file.write(f"assign scan_probe[{index}] = {token(net)};\n")
        for base, top in sorted(buses.items()):
            file.write(f"wire [{top}:0] {base};\n")
        for net in sorted(scalars):
            file.write(f"wire {token(net)};\n")
        for left, right in sorted(kept_assigns.items()):
            file.write(f"assign {token(left)} = {token(right)};\n")
        for name in sorted(kept):
            cell, verilog_name, pins = instances[name]
            cut = {"D"} if is_scan_flop(pins) else {"ENA"} if cell.startswith("ICG") else set()
            connections = ", ".join(f".{pin}({TIED_LOW if pin in cut else token(net)})"
                                    for pin, net in pins.items())
            file.write(f"{cell} {verilog_name} ({connections});\n")
        file.write("endmodule\n")
    return len(kept)


# ----------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------

def lfsr_bits(count):
    state = 0xACE1
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = 0
        for tap in LFSR_TAPS:
            feedback ^= (state >> (16 - tap)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def build_streams(chains, cycles):
    random_part = cycles - ALTERNATING_CYCLES - WALKING_CYCLES
    lfsr = lfsr_bits(random_part + LFSR_STRIDE * len(chains))
    streams = {}
    for position, chain in enumerate(chains):
        stream = [(i >> 1) & 1 for i in range(ALTERNATING_CYCLES)]
        walking = [0] * WALKING_CYCLES
        walking[2 * position % WALKING_CYCLES] = 1
        stream += walking
        offset = LFSR_STRIDE * position
        stream += lfsr[offset:offset + random_part]
        streams[chain["scan_in"]] = stream
    return streams


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def stream_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


def measured_shift(stream, observed, cycles):
    """Delay and polarity that explain every observed bit, if any."""
    for delay in range(0, cycles // 2):
        span = cycles - delay
        sent = stream_int(stream[:span])
        seen = stream_int(observed[delay:delay + span])
        mask = (1 << span) - 1
        for parity in (0, 1):
            if (sent ^ seen ^ (mask if parity else 0)) & mask == 0:
                return delay + 1, parity
    return None


def check(chains, streams, outputs, snaps, cycles):
    failures = 0
    signatures = {}
    for chain in chains:
        stream = streams[chain["scan_in"]]
        for k in range(chain["length"]):
            key = tuple(stream[t - k] ^ ((k + 1) & 1) for t in sorted(snaps))
            signatures.setdefault(key, []).append((chain["index"], k))

    probe = 0
    for chain in chains:
        stream = streams[chain["scan_in"]]
        length = chain["length"]
        parity = chain["inversions"] & 1
        port = chain["scan_out"]

        observed = [(outputs[t] >> port) & 1 for t in range(cycles)]
        out_errors = [t for t in range(length - 1, cycles)
                      if observed[t] != stream[t - length + 1] ^ parity]

        flop_errors = []
        for k, flop in enumerate(chain["flops"]):
            seen = tuple((snaps[t] >> (probe + k)) & 1 for t in sorted(snaps))
            expected = tuple(stream[t - k] ^ ((k + 1) & 1) for t in sorted(snaps))
            if seen != expected:
                flop_errors.append((k, flop, seen))
        probe += length

        verdict = "PASS" if not out_errors and not flop_errors else "FAIL"
        print(f"chain {chain['index']:2d} {chain['clock']:7s} length {length:5d} "
              f"inversions {chain['inversions']:5d}  scan_out errors {len(out_errors):5d}  "
              f"flop errors {len(flop_errors):5d}  {verdict}")
        if verdict == "PASS":
            continue
        failures += 1

        if out_errors:
            print(f"    scan_out[{port}] first differs at cycle {out_errors[0]}")
            found = measured_shift(stream, observed, cycles)
            if found:
                print(f"    scan_out[{port}] shifts as length {found[0]} with "
                      f"{'odd' if found[1] else 'even'} inversions")
            else:
                print(f"    scan_out[{port}] matches no length and polarity")
        for k, flop, seen in flop_errors[:5]:
            places = signatures.get(seen, [])
            inverse = signatures.get(tuple(1 - bit for bit in seen), [])
            if places:
                where = ", ".join(f"chain {c} position {p}" for c, p in places[:2])
                note = f"holds the bits expected at {where}"
            elif inverse:
                where = ", ".join(f"chain {c} position {p}" for c, p in inverse[:2])
                note = f"holds the inverse of the bits expected at {where}"
            else:
                note = "holds no expected sequence"
            print(f"    position {k} {flop} {note}")
        if len(flop_errors) > 5:
            print(f"    and {len(flop_errors) - 5} more flops")
    return failures


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out as Verilog first")
    source.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitched design")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", default="oilbird_rsv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    try:
        chains = read_chains(args.chains)

        netlist = args.netlist
        if args.odb:
            if not os.path.isfile(args.odb):
                raise CannotRun(f"no database {args.odb}")
            netlist = os.path.join(args.out, "stitched.v")
            script = os.path.join(args.out, "write_netlist.tcl")
            with open(script, "w") as file:
                file.write(f"read_db {os.path.abspath(args.odb)}\n")
                file.write(f"write_verilog {os.path.abspath(netlist)}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", script],
                os.path.join(args.out, "write_netlist.log"), args.timeout)

        design = read_netlist(netlist, args.top)
        instances = design["instances"]
        references = []
        for chain in chains:
            for flop in chain["flops"]:
                if flop not in instances:
                    raise CannotRun(f"chain {chain['index']}: {flop} is not in {netlist}")
                cell, _, pins = instances[flop]
                if "SI" not in pins or not pins.get("QN"):
                    raise CannotRun(f"chain {chain['index']}: {flop} is a {cell} "
                                    "with no SI or no connected QN")
                references.append(pins["QN"])

        listed = set(flop for chain in chains for flop in chain["flops"])
        unlisted = sorted(name for name, (_, _, pins) in instances.items()
                          if is_scan_flop(pins) and name not in listed)

        # Taps, fill and decap have no Liberty function and no signal pin
        macros = macro_names(args.models)
        cell_files, physical = write_cell_models(design["masters"], macros, args.out, args.timeout)
        dropped = drop_physical(instances, physical)
        directions = read_directions(cell_files + args.models)
        cone = os.path.join(args.out, "shift_cone.v")
        probe_width = -(-len(references) // 4096) * 4096
        kept = shift_cone(design, directions, chains, references, probe_width, cone)

        longest = max(chain["length"] for chain in chains)
        snap_first = ALTERNATING_CYCLES + WALKING_CYCLES + longest + 8
        cycles = snap_first + SNAP_COUNT + longest
        streams = build_streams(chains, cycles)
        width = max(chain["scan_in"] for chain in chains) + 1
        with open(os.path.join(args.out, "patterns.hex"), "w") as file:
            for t in range(cycles):
                word = sum(streams[port][t] << port for port in streams)
                file.write(f"{word:0{(width + 3) // 4}x}\n")
        prepared = time.time() - start

        # Verilator's DFG pass and an optimized C++ build took most of the
        # time on 18,000 flops, and the run itself takes about a second.
        obj_dir = os.path.join(args.out, "obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-fno-dfg",
                   "--top-module", "scan_shift_tb", "-Mdir", obj_dir, "-o", "shift_sim",
                   "-j", str(args.threads), "--output-split", "20000",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   f"-GCHAINS={width}", f"-GCYCLES={cycles}",
                   f"-GPROBES={probe_width}", f"-GSNAP_FIRST={snap_first}",
                   f"-GSNAP_COUNT={SNAP_COUNT}",
                   TESTBENCH] + cell_files + args.models + [cone]
        built = run(command, os.path.join(args.out, "build.log"), args.timeout)

        sim_log = os.path.join(args.out, "shift.log")
        simulated = run([os.path.join(obj_dir, "shift_sim"),
                         f"+patterns={os.path.abspath(os.path.join(args.out, 'patterns.hex'))}"],
                        sim_log, args.timeout)

        outputs = {}
        snaps = {}
        done = False
        for line in open(sim_log):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "OUT":
                outputs[int(fields[1])] = int(fields[2], 16)
            elif len(fields) == 4 and fields[0] == "SNAP":
                cycle = int(fields[1])
                snaps[cycle] = snaps.get(cycle, 0) | int(fields[3], 16) << int(fields[2])
            elif fields[:2] == ["SHIFT", "DONE"]:
                done = True
        if not done or len(outputs) != cycles or len(snaps) != SNAP_COUNT:
            raise CannotRun(f"simulation ended early, see {sim_log}")

    except CannotRun as error:
        print(f"scan_shift_sim: cannot run: {error}")
        print("SCAN SHIFT FAIL")
        return 2

    print(f"{len(chains)} chains, {len(references)} flops, {kept} of {len(instances)} cells "
          f"in the shift cone, {cycles} shift cycles at 10 ns")
    if dropped:
        print(f"{sum(dropped.values())} physical-only cells left out: " +
              ", ".join(f"{family} {count}" for family, count in sorted(dropped.items())))
    failures = check(chains, streams, outputs, snaps, cycles)
    if unlisted:
        print(f"{len(unlisted)} scan flops are on no listed chain, first {unlisted[0]}  FAIL")
    print(f"prepare {prepared:.0f} s, build {built:.0f} s, simulate {simulated:.0f} s, "
          f"total {time.time() - start:.0f} s")
    if failures or unlisted:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains, "
              f"{len(unlisted)} scan flops on no chain")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
