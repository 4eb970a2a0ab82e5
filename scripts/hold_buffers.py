#!/usr/bin/env python3
# ======================================================================
# hold_buffers.py
# Hold buffers by endpoint class, with area, power and skew
# ======================================================================

import argparse
import json
import os
import statistics
import subprocess
import sys
import tempfile

FLOW = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow")
MODES = ("func", "scan_shift")
COLUMNS = ("buffer", "master", "area_um2", "mode", "class", "endpoint", "startpoint",
           "slack_ps", "skew_ps", "basis", "classes")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIXED_CLASSES = ("scan_shift", "sram", "reg_to_reg", "other")

# An endpoint whose worst hold path runs through the buffer decides its
# class ahead of the rest of its fanout, in either mode
BASES = ("path", "fanout", "untimed")


class Failure(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number {text!r}") from None


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_table(path, columns):
    with open(path) as source:
        header = tuple(source.readline().rstrip("\n").split("\t"))
        if header != columns:
            raise Failure(f"{path}: columns {list(header)}, expected {list(columns)}")
        for line_number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{line_number}: unparsed line {line.rstrip()!r}")
            yield f"{path}:{line_number}", dict(zip(columns, fields))


def read_power(path):
    power = {}
    for where, row in read_table(path, POWER_COLUMNS):
        total = number(row["total_w"], where)
        if total is None:
            raise Failure(f"{where}: no total power")
        power[row["instance"]] = total
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_total(path):
    try:
        with open(path) as source:
            figures = json.load(source).get("figures", {})
    except (ValueError, AttributeError) as error:
        raise Failure(f"{path}: not a sign-off report ({error})") from None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path}: no power_mw figure")
    return float(figures["power_mw"])


def read_classes(path, mode):
    rows = {}
    for where, row in read_table(path, COLUMNS):
        if row["mode"] != mode or row["basis"] not in BASES + ("none",):
            raise Failure(f"{where}: mode {row['mode']!r} and basis {row['basis']!r} unexpected")
        for column in ("area_um2", "slack_ps", "skew_ps"):
            row[column] = number(row[column], where)
        if row["area_um2"] is None or (row["basis"] in ("path", "fanout") and row["slack_ps"] is None):
            raise Failure(f"{where}: no area or slack")
        rows[row["buffer"]] = row
    if not rows:
        raise Failure(f"{path}: no hold buffer")
    return rows


def run_openroad(arguments, mode, work):
    table = os.path.join(work, f"{mode}.tsv")
    log = os.path.join(work, f"{mode}.log")
    environment = dict(os.environ, HOLD_ODB=os.path.abspath(arguments.database),
                       HOLD_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "", HOLD_MODE=mode,
                       HOLD_OUT=table, THREADS=str(arguments.threads))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                 os.path.join(FLOW, "hold_classes.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(table):
        with open(log) as output:
            tail = output.read()[-2000:]
        where = f", see {log}" if arguments.work else ""
        raise Failure(f"openroad failed in {mode}{where}:\n{tail}")
    return read_classes(table, mode)


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def choose(rows):
    ranked = [row for row in rows if row["basis"] != "none"]
    if not ranked:
        return None
    return min(ranked, key=lambda row: (BASES.index(row["basis"]),
                                        row["slack_ps"] if row["slack_ps"] is not None else float("inf")))


def classify(tables):
    buffers = set(tables[0])
    for table in tables[1:]:
        if set(table) != buffers:
            raise Failure(f"the modes list different hold buffers ({len(buffers ^ set(table))} differ)")
    chosen = {}
    mixed = 0
    for name in sorted(buffers):
        rows = [table[name] for table in tables]
        row = choose(rows)
        if row is None:
            raise Failure(f"{name} reaches no endpoint in any mode")
        chosen[name] = row
        classes = {part for other in rows if other["basis"] != "none" for part in other["classes"].split(",")}
        if len(classes) > 1:
            mixed += 1
    return chosen, mixed


def ordered(classes):
    ports = sorted(name for name in classes if name.startswith("port_"))
    rest = [name for name in classes if name not in ports and name not in FIXED_CLASSES]
    return ports + list(FIXED_CLASSES) + sorted(rest)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database (.odb) of a stage after the clock tree")
    parser.add_argument("--spef", help="its FF parasitics, else placement estimates")
    parser.add_argument("--power", help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("--report", help="sign-off report (report.json) whose power_mw the share is of")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", help="folder kept for the per-mode tables and logs")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power) if arguments.power else None
        total_mw = read_total(arguments.report) if arguments.report else None
        for path in (arguments.database, arguments.spef):
            if path and not os.path.isfile(path):
                raise Failure(f"no file {path}")

        with tempfile.TemporaryDirectory(prefix="hold_buffers_") as scratch:
            work = arguments.work or scratch
            os.makedirs(work, exist_ok=True)
            tables = [run_openroad(arguments, mode, work) for mode in MODES]
        chosen, mixed = classify(tables)

        missing = sorted(name for name in chosen if power is not None and name not in power)
        if missing:
            raise Failure(f"{len(missing)} hold buffer(s) not in {arguments.power}: {' '.join(missing[:10])}")
    except (Failure, OSError) as error:
        print(f"hold_buffers: FAIL {error}")
        return 1

    if power is not None and total_mw is None:
        total_mw = sum(power.values()) * 1e3
    groups = {name: [] for name in FIXED_CLASSES}
    for name, row in chosen.items():
        groups.setdefault(row["class"], []).append(name)

    wires = f"parasitics {arguments.spef}" if arguments.spef else "placement estimates"
    print(f"hold buffers of {arguments.database}, FF corner, {wires}, modes {' and '.join(MODES)}")
    print(f"{'class':<16} {'buffers':>7} {'area_um2':>9} {'power_mw':>9} {'share_%':>8} "
          f"{'skew_median_ps':>14} {'skew_max_ps':>11} {'untimed':>7}")
    lines = [(name, groups[name]) for name in ordered(groups)] + [("total", list(chosen))]
    for label, names in lines:
        area = sum(chosen[name]["area_um2"] for name in names)
        power_mw = sum(power[name] for name in names) * 1e3 if power is not None else None
        skews = [chosen[name]["skew_ps"] for name in names if chosen[name]["skew_ps"] is not None]
        median = f"{statistics.median(skews):.1f}" if skews else "-"
        largest = f"{max(skews):.1f}" if skews else "-"
        shares = (f"{power_mw:>9.4f} {100 * power_mw / total_mw:>8.3f}" if power is not None
                  else f"{'-':>9} {'-':>8}")
        print(f"{label:<16} {len(names):>7} {area:>9.2f} {shares} "
              f"{median:>14} {largest:>11} {len(names) - len(skews):>7}")

    bases = {basis: sum(row["basis"] == basis for row in chosen.values()) for basis in BASES}
    if power is not None:
        print(f"share of {total_mw:.2f} mW, and the power table sums to {sum(power.values()) * 1e3:.2f} mW")
    print(f"class from the worst path through the buffer: {bases['path']}, from its fanout only: "
          f"{bases['fanout']}, untimed: {bases['untimed']}")
    print(f"{mixed} buffer(s) serve endpoints of more than one class and count under the worst one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
