#!/usr/bin/env python3
# ======================================================================
# design_figures.py
# Utilization, SLVT, spare, scan and clock figures
# ======================================================================

import argparse
import json
import os
import re
import statistics
import sys

from chain_list import read_chain_list
from check_run import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
FIGURES_TCL = os.path.join(ROOT, "flow", "figures.tcl")

# Stage databases of the flow in order. Chains are stitched in stage 4 and
# the clock tree is built in stage 6.
STAGES = ["2_floorplan", "3_pdn", "4_gpl", "5_place", "6_cts", "7_grt", "8_route", "8_eco", "6_final", "9_final"]
FLOORPLAN_STAGE = "2_floorplan"
STITCHED_FROM = 4
TREE_FROM = 6

# ----------------------------------------------------------------------
# Bars of the specification
# ----------------------------------------------------------------------

# Section 3.1: the starting figure at the floorplan, the regional
# ceiling at every later stage
FLOORPLAN_UTILIZATION = (51.0, 53.0)
UTILIZATION_CEILING = 60.0

# Section 5.1
SLVT_CEILING = 32.0

# Section 3.5
SPARE_BAND = (1.5, 2.5)

# Section 2.4
GPU_CHAINS = 16
REF_CHAINS = 1
CHAIN_SPREAD = 1

# Section 2.1, nominal SS delays in ps
SKEW_CEILING = 47.0
INSERTION_CEILING = 400.0
SOUTH_SKEW_CEILING = 30.0
CLOCKS = ("gpu_clk", "ref_clk")


class Figures:
    def __init__(self):
        self.rows = []

    def add(self, name, value, bar, result, unit=""):
        self.rows.append({"figure": name, "value": value, "unit": unit, "bar": bar, "result": result})

    def judge(self, name, value, bar, passed, unit=""):
        self.add(name, value, bar, "pass" if passed else "FAIL", unit)

    def fail(self, name, reason, bar="must be measured"):
        self.add(name, reason, bar, "FAIL")

    def not_run(self, name, reason, bar, failing):
        self.add(name, reason, bar, "FAIL" if failing else "not run")

    def failed(self):
        return [row for row in self.rows if row["result"] == "FAIL"]


# ----------------------------------------------------------------------
# Tool run and readers
# ----------------------------------------------------------------------

def run_figures_tcl(database, work, parts, sdc, threads, timeout):
    os.makedirs(work, exist_ok=True)
    for name in ("area.txt", "scan.txt", "clock.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.environ.update({"FIGURES_ODB": database, "FIGURES_OUT": work, "FIGURES_PARTS": " ".join(parts),
                       "FIGURES_SDC": sdc, "THREADS": str(threads)})
    command = ["openroad", "-no_init", "-no_splash", "-exit", FIGURES_TCL]
    run(command, os.path.join(work, "openroad.log"), timeout)


def read_lines(path, patterns):
    if not os.path.isfile(path):
        raise CannotRun(f"no output {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    rows.append((kind, match.groups()))
                    break
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    return rows


def read_area(path):
    pattern = {"class": re.compile(r"^(\w+) (\d+) ([0-9.]+)$")}
    area = {}
    for _, (name, count, size) in read_lines(path, pattern):
        area[name] = (int(count), float(size))
    for name in ("core", "macro", "tap", "cell", "slvt", "flop", "scan_flop", "spare", "spare_flop"):
        if name not in area:
            raise CannotRun(f"{path}: no {name} line")
    return area


def read_scan(path):
    patterns = {
        "chain": re.compile(r"^chain (\d+) (scan_out\[\d+\]|open|fork|loop) (\d+)$"),
        "flop": re.compile(r"^flop (\d+) (\S+) (\S+) (rise|fall)$"),
    }
    chains = []
    for kind, fields in read_lines(path, patterns):
        if kind == "chain":
            chains.append({"index": int(fields[0]), "end": fields[1], "length": int(fields[2]),
                           "flops": [], "clocks": set()})
        else:
            if not chains or int(fields[0]) != chains[-1]["index"]:
                raise CannotRun(f"{path}: flop {fields[1]} outside its chain")
            chains[-1]["flops"].append(fields[1])
            chains[-1]["clocks"].add(f"{fields[2]} {fields[3]}")
    return chains


def read_clock(path):
    patterns = {
        "tree": re.compile(r"^tree (\w+) (built|none) (\d+) (\S+)$"),
        "parasitics": re.compile(r"^parasitics (\w+)$"),
        "pin": re.compile(r"^pin (\w+) (flop|macro) ([01]) (-?[0-9.]+) (\S+)$"),
    }
    clock = {"trees": {}, "parasitics": None, "pins": []}
    for kind, fields in read_lines(path, patterns):
        if kind == "tree":
            clock["trees"][fields[0]] = {"state": fields[1], "fanout": int(fields[2]), "net": fields[3]}
        elif kind == "parasitics":
            clock["parasitics"] = fields[0]
        else:
            clock["pins"].append({"clock": fields[0], "kind": fields[1], "south": fields[2] == "1",
                                  "arrival": float(fields[3]), "name": fields[4]})
    return clock


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def stage_order(stage):
    number, name = stage.split("_", 1)
    return int(number), name == "final"


def stages_present(run_dir):
    found = [stage for stage in STAGES if os.path.isfile(os.path.join(run_dir, f"{stage}.odb"))]
    return sorted(found, key=stage_order)


def utilization(area):
    return 100.0 * (area["cell"][1] + area["tap"][1]) / (area["core"][1] - area["macro"][1])


def area_figures(figures, stage, area):
    figures.judge("SLVT share of cells", round(100.0 * area["slvt"][0] / area["cell"][0], 2),
                  f"at most {SLVT_CEILING:.0f} %", 100.0 * area["slvt"][0] / area["cell"][0] <= SLVT_CEILING, "%")
    if stage_order(stage)[0] < STITCHED_FROM:
        figures.not_run("spare share of cell area", f"no spares before stage {STITCHED_FROM}",
                        f"{SPARE_BAND[0]} to {SPARE_BAND[1]} %", False)
        return
    share = 100.0 * area["spare"][1] / area["cell"][1]
    figures.judge("spare share of cell area", round(share, 2), f"{SPARE_BAND[0]} to {SPARE_BAND[1]} %",
                  SPARE_BAND[0] <= share <= SPARE_BAND[1], "%")
    figures.add("spare cells and flops", f"{area['spare'][0]} cells, {area['spare_flop'][0]} flops",
                "reported", "info")


def utilization_figure(figures, stage, area):
    value = utilization(area)
    if stage == FLOORPLAN_STAGE:
        low, high = FLOORPLAN_UTILIZATION
        figures.judge(f"utilization {stage}", round(value, 2), f"{low:.0f} to {high:.0f} %", low <= value <= high, "%")
    else:
        figures.judge(f"utilization {stage}", round(value, 2), f"at most {UTILIZATION_CEILING:.0f} %",
                      value <= UTILIZATION_CEILING, "%")


def chain_figures(figures, listed, traced, area):
    gpu = [chain for chain in traced if chain["clocks"] == {"gpu_clk rise"}]
    ref = [chain for chain in traced if chain["clocks"] == {"ref_clk rise"}]
    mixed = [chain["index"] for chain in traced if chain not in gpu and chain not in ref]
    figures.judge("chains on gpu_clk, ref_clk", f"{len(gpu)}, {len(ref)}", f"{GPU_CHAINS}, {REF_CHAINS}",
                  len(gpu) == GPU_CHAINS and len(ref) == REF_CHAINS)
    figures.judge("chains of mixed clock or edge", len(mixed), "0", not mixed)

    lengths = [chain["length"] for chain in gpu]
    if lengths:
        spread = max(lengths) - min(lengths)
        figures.judge("gpu_clk chain lengths", f"{min(lengths)} to {max(lengths)}",
                      f"within {CHAIN_SPREAD} flop", spread <= CHAIN_SPREAD)
    else:
        figures.fail("gpu_clk chain lengths", "no gpu_clk chain")
    figures.add("ref_clk chain length", " ".join(str(chain["length"]) for chain in ref) or "none",
                "reported", "info")

    broken = [f"{chain['index']} ({chain['end']})" for chain in traced
              if chain["end"] != f"scan_out[{chain['index']}]"]
    figures.judge("chains from scan_in to its scan_out", len(traced) - len(broken),
                  f"all {len(traced)}", not broken and traced)
    for text in broken[:5]:
        print(f"design_figures: chain {text} does not reach its own scan_out", file=sys.stderr)

    stitched = [flop for chain in traced for flop in chain["flops"]]
    once = len(set(stitched)) == len(stitched) == area["scan_flop"][0]
    figures.judge("scan flops in exactly one chain", f"{len(set(stitched))} of {area['scan_flop'][0]}",
                  "all", once)

    # The chain list written at stitching must still describe the database
    listed_by_index = {chain["index"]: chain for chain in listed}
    agreeing = 0
    for chain in traced:
        entry = listed_by_index.get(chain["index"])
        problem = None
        if entry is None:
            problem = "is not in the chain list"
        elif entry["length"] != len(entry["flops"]):
            problem = f"lists {len(entry['flops'])} flops under a length of {entry['length']}"
        elif entry["flops"] != chain["flops"]:
            position = next((index for index, (first, second)
                             in enumerate(zip(entry["flops"], chain["flops"])) if first != second),
                            min(len(entry["flops"]), len(chain["flops"])))
            problem = (f"differs from the database at flop {position} "
                       f"(list {len(entry['flops'])}, database {len(chain['flops'])} flops)")
        elif f"{entry['clock']} {entry['edge']}" not in chain["clocks"]:
            problem = f"is listed on {entry['clock']} {entry['edge']}"
        if problem:
            print(f"design_figures: chain {chain['index']} {problem}", file=sys.stderr)
        else:
            agreeing += 1
    extra = len(listed) - len(traced)
    figures.judge("chain list against database", f"{agreeing} of {len(listed)} agree", "all",
                  agreeing == len(traced) and extra == 0)


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def clock_figures(figures, clock, area, required):
    if clock["pins"]:
        flops = sum(pin["kind"] == "flop" for pin in clock["pins"])
        macros = sum(pin["kind"] == "macro" for pin in clock["pins"])
        figures.judge("flop clock pins on a clock", f"{flops} of {area['flop'][0]}", "all",
                      flops == area["flop"][0])
        figures.judge("SRAM clock pins on a clock", f"{macros} of {area['macro'][0]}", "all",
                      macros == area["macro"][0])

    for name in CLOCKS:
        tree = clock["trees"].get(name)
        if tree is None or tree["state"] != "built":
            reason = "no tree"
            if tree is not None and tree["fanout"]:
                reason = f"no tree, a net has {tree['fanout']} sinks"
            for figure, bar in ((f"{name} skew", f"at most {SKEW_CEILING:.0f} ps"),
                                (f"{name} insertion min/mean/max", f"max at most {INSERTION_CEILING:.0f} ps")):
                figures.not_run(figure, reason, bar, required)
            if name == "gpu_clk":
                figures.not_run("gpu_clk south port skew", reason, f"at most {SOUTH_SKEW_CEILING:.0f} ps", required)
            continue

        flops = [pin["arrival"] for pin in clock["pins"] if pin["clock"] == name and pin["kind"] == "flop"]
        if not flops:
            figures.fail(f"{name} insertion min/mean/max", "no register clock pin")
            continue
        low, mean, high = spread(flops)
        figures.judge(f"{name} skew", round(high - low, 1), f"at most {SKEW_CEILING:.0f} ps",
                      high - low <= SKEW_CEILING, "ps")
        figures.judge(f"{name} insertion min/mean/max", f"{low:.0f} / {mean:.0f} / {high:.0f}",
                      f"max at most {INSERTION_CEILING:.0f} ps", high <= INSERTION_CEILING, "ps")

        if name != "gpu_clk":
            continue
        south = [pin["arrival"] for pin in clock["pins"]
                 if pin["clock"] == name and pin["kind"] == "flop" and pin["south"]]
        if not south:
            figures.fail("gpu_clk south port skew", "no register on a south port path")
        else:
            south_low, south_mean, south_high = spread(south)
            figures.judge("gpu_clk south port skew", round(south_high - south_low, 1),
                          f"at most {SOUTH_SKEW_CEILING:.0f} ps", south_high - south_low <= SOUTH_SKEW_CEILING, "ps")
            figures.add("gpu_clk south insertion min/mean/max",
                        f"{south_low:.0f} / {south_mean:.0f} / {south_high:.0f}", "reported", "info", "ps")
            figures.add("gpu_clk south port registers", len(south), "reported", "info")
        macros = [pin["arrival"] for pin in clock["pins"] if pin["clock"] == name and pin["kind"] == "macro"]
        if macros:
            figures.add("gpu_clk SRAM clock ahead of registers", round(mean - statistics.fmean(macros), 1),
                        "reported", "info", "ps")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def format_table(figures, header):
    lines = header + [""]
    widths = (38, 32, 20)
    lines.append(f"{'Figure':<{widths[0]}} {'Value':<{widths[1]}} {'Bar':<{widths[2]}} Result")
    lines.append(" ".join("-" * width for width in widths) + " -------")
    for row in figures.rows:
        value = f"{row['value']} {row['unit']}".strip()
        lines.append(f"{row['figure']:<{widths[0]}} {value:<{widths[1]}} {row['bar']:<{widths[2]}} {row['result']}")
    counts = {result: sum(row["result"] == result for row in figures.rows) for result in ("pass", "FAIL", "not run")}
    lines.append("")
    lines.append(f"figures: {counts['pass']} passed, {counts['FAIL']} failed, {counts['not run']} not run")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Design figures of one stage against the specification's bars")
    parser.add_argument("--run-dir", default="build/oilbird_rsv")
    parser.add_argument("--stage", help="database name without .odb, e.g. 5_place (default: the latest present)")
    parser.add_argument("--chains", help="chain list (default: RUN_DIR/scan_chains.txt)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clocks", action="store_true",
                        help=f"require the clock figures before stage {TREE_FROM} too")
    parser.add_argument("--out", help="table and JSON, without extension (default: RUN_DIR/reports/figures)")
    parser.add_argument("--work", default="build/figures", help="folder for the tool runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    arguments = parser.parse_args()

    present = stages_present(arguments.run_dir)
    stage = arguments.stage or (present[-1] if present else "no stage")
    if not re.match(r"^[2-9]_\w+$", stage):
        print(f"design_figures: no stage database in {arguments.run_dir}", file=sys.stderr)
        return 1
    database = os.path.join(arguments.run_dir, f"{stage}.odb")
    chain_list = arguments.chains or os.path.join(arguments.run_dir, "scan_chains.txt")
    output = arguments.out or os.path.join(arguments.run_dir, "reports", "figures")
    stitched = stage_order(stage)[0] >= STITCHED_FROM
    clocks_required = arguments.clocks or stage_order(stage)[0] >= TREE_FROM

    figures = Figures()
    parasitics = "none"

    # Utilization of every earlier stage
    for earlier in present:
        if stage_order(earlier) >= stage_order(stage):
            break
        work = os.path.join(arguments.work, earlier)
        try:
            run_figures_tcl(os.path.join(arguments.run_dir, f"{earlier}.odb"), work, ["area"],
                            arguments.sdc, arguments.threads, arguments.timeout)
            utilization_figure(figures, earlier, read_area(os.path.join(work, "area.txt")))
        except CannotRun as error:
            figures.fail(f"utilization {earlier}", str(error))

    # The chosen stage
    if not os.path.isfile(database):
        figures.fail(f"utilization {stage}", f"no database {database}")
    else:
        work = os.path.join(arguments.work, stage)
        parts = ["area"] + (["scan"] if stitched else []) + ["clock"]
        try:
            run_figures_tcl(database, work, parts, arguments.sdc, arguments.threads, arguments.timeout)
            area = read_area(os.path.join(work, "area.txt"))
            utilization_figure(figures, stage, area)
            area_figures(figures, stage, area)
            if stitched:
                try:
                    chain_figures(figures, read_chain_list(chain_list),
                                  read_scan(os.path.join(work, "scan.txt")), area)
                except CannotRun as error:
                    figures.fail("scan chains", str(error))
            else:
                figures.not_run("scan chains", f"stitched in stage {STITCHED_FROM}", "16 + 1, within 1 flop", False)
            clock = read_clock(os.path.join(work, "clock.txt"))
            parasitics = clock["parasitics"] or "none"
            clock_figures(figures, clock, area, clocks_required)
        except CannotRun as error:
            figures.fail(f"figures of {stage}", str(error))

    header = [f"Design figures of oilbird_rsv at {stage}",
              "",
              f"Database    {database}",
              f"Chain list  {chain_list if stitched else 'not used'}",
              f"Clocks      " + (f"SS, propagated, no derate, {parasitics} parasitics" if parasitics != "none"
                                   else "not measured")]
    text = format_table(figures, header)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output + ".txt", "w") as stream:
        stream.write(text)
    failed = figures.failed()
    with open(output + ".json", "w") as stream:
        json.dump({"stage": stage, "database": database, "chain_list": chain_list, "parasitics": parasitics,
                   "figures": figures.rows, "verdict": "fail" if failed else "pass"}, stream, indent=2)
        stream.write("\n")
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
