#!/usr/bin/env python3
# ======================================================================
# xprop_check.py
# Four-state reset check of the control outputs
# ======================================================================

import argparse
import glob
import json
import os
import re
import sys
import time

from check_run import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "xprop_tb.sv")

CELL_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
PACKETS = 16
# 4 KB of bitmap in 32-byte beats, then the fence record
MINIMUM_BEATS = 129
MINIMUM_REQUESTS = 2


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def kit_cell_models(netlist, out_dir):
    """The kit's RVT models, renamed for every threshold the netlist uses."""
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "asap7", "verilog", "stdcell")
    sources = []
    for group in CELL_GROUPS:
        found = sorted(glob.glob(os.path.join(cell_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise CannotRun(f"no {group} RVT model in {cell_dir}")
        sources.append(found[-1])
    text = "".join(open(path).read() for path in sources)

    suffixes = set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", open(netlist).read()))
    paths = []
    for suffix in sorted(suffixes):
        path = os.path.join(out_dir, f"cells_{suffix}.v")
        with open(path, "w") as file:
            file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        paths.append(path)
    return paths


def single_bit_outputs(paths, top):
    for path in paths:
        text = open(path).read()
        match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text,
                          re.MULTILINE | re.DOTALL)
        if not match:
            continue
        body = re.sub(r"//[^\n]*", "", match.group(1))
        names = set()
        for declaration in re.findall(r"\boutput\b([^;,)]*)", body):
            if "[" in declaration:
                continue
            words = re.findall(r"[A-Za-z_]\w*", declaration)
            if words:
                names.add(words[-1])
        return names
    raise CannotRun(f"no module {top} in {' '.join(paths)}")


def judged_labels():
    return re.findall(r'control_name\[\d+\]\s*=\s*"([^"]*)"', open(TESTBENCH).read())


def judged_outputs():
    names = set()
    for label in judged_labels():
        names.update(re.findall(r"[A-Za-z_]\w*", label.split("(")[0]))
    return names


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist with ASAP7 cells")
    source.add_argument("--design", help="design.json, to run the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", default="oilbird_rsv")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    try:
        for path in args.models + [TESTBENCH]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CannotRun(f"no netlist {args.netlist}")
            design_files = [args.netlist]
            sources = kit_cell_models(args.netlist, args.out) + design_files
        else:
            if not os.path.isfile(args.design):
                raise CannotRun(f"no design file {args.design}")
            design_files = json.load(open(args.design))["files"]
            sources = list(design_files)

        missing = single_bit_outputs(design_files, args.top) - judged_outputs()
        if missing:
            raise CannotRun(f"single-bit outputs not judged by {TESTBENCH}: "
                            f"{', '.join(sorted(missing))}")

        image = os.path.join(args.out, "xprop.vvp")
        built = run(["iverilog", "-g2012", "-o", image, "-s", "xprop_tb", TESTBENCH]
                    + args.models + sources,
                    os.path.join(args.out, "build.log"), args.timeout)
        log_path = os.path.join(args.out, "xprop.log")
        simulated = run(["vvp", "-n", image], log_path, args.timeout)

        results = []
        activity = None
        done = False
        for line in open(log_path):
            fields = line.split()
            match = re.match(r"^OUTPUT (\S+) unknown_cycles (\d+) first (-?\d+)$", line.strip())
            if match:
                results.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif fields[:1] == ["ACTIVITY"]:
                activity = line.strip()
                numbers = [int(value) for value in re.findall(r"\d+", line)]
            elif fields[:2] == ["XPROP", "DONE"]:
                done = True
        if not done or activity is None or \
                sorted(name for name, _, _ in results) != sorted(judged_labels()):
            raise CannotRun(f"simulation ended early, see {log_path}")

    except CannotRun as error:
        print(f"xprop_check: cannot run: {error}")
        print("XPROP FAIL")
        return 2

    failures = 0
    for name, cycles, first in results:
        verdict = "PASS" if cycles == 0 else "FAIL"
        if cycles:
            failures += 1
            detail = f"unknown in {cycles} cycles, first at cycle {first} after reset"
        else:
            detail = "known in every cycle after reset"
        print(f"{name:50s} {detail:48s} {verdict}")

    sent, _, requests, bursts, beats, responses = numbers
    print(activity)
    if sent < PACKETS or requests < MINIMUM_REQUESTS or beats < MINIMUM_BEATS \
            or responses != bursts:
        print("command sequence did not complete: every packet accepted, "
              f"{MINIMUM_REQUESTS} tile requests, {MINIMUM_BEATS} W beats and a B "
              "response for every burst were expected")
        failures += 1
    print(f"build {built:.0f} s, simulate {simulated:.0f} s, total {time.time() - start:.0f} s")
    if failures:
        print("XPROP FAIL")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
