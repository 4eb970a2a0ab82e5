#!/usr/bin/env python3
# ======================================================================
# cell_count.py
# Cells per unit and SLVT share of a netlist
# ======================================================================

import argparse
import glob
import json
import os
import re
import sys

TOP = "oilbird_rsv"

# The specification's limit on SLVT cells, as a share of all cells
SLVT_LIMIT = 0.32

UNITS = {
    "command_decoder": "command_decoder",
    "tile_list": "tile_list",
    "store_scheduler": "store_scheduler",
    "ingress_buffer": "ingress_buffer",
    "resolve_lane": "resolve_lane",
    "tile_crc": "tile_crc",
    "block_compressor": "block_compressor",
    "beat_packer": "beat_packer",
    "staging_buffer": "staging_buffer",
    "axi_write_master": "axi_write_master",
    "write_tracker": "write_tracker",
    "timestamp_counter": "timestamp",
    "timestamp_capture": "timestamp",
}
ORDER = [
    "command_decoder", "tile_list", "store_scheduler", "ingress_buffer",
    "resolve_lane", "tile_crc", "block_compressor", "beat_packer",
    "staging_buffer", "axi_write_master", "write_tracker", "timestamp",
    "top level",
]
MACROS = ("fakeram_256x128", "fakeram7_64x28")


def read_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    area = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
    for path in paths:
        name = None
        with open(path) as lib:
            for line in lib:
                match = cell.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = area.match(line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def default_libraries(synth_out):
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(synth_out, "lib", "*.lib")))
    paths += sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_SEQ_*LVT_SS_nldm_220123.lib")))
    paths += [os.path.join(nldm, macro + ".lib") for macro in MACROS]
    return paths


def new_row():
    return {"instances": 0, "cells": 0, "flops": 0, "slvt": 0,
            "buffers": 0, "area": 0.0, "macros": 0}


def add_cell(row, cell_type, areas):
    if cell_type in MACROS:
        row["macros"] += 1
        return
    if cell_type not in areas:
        sys.exit(f"cell_count: no Liberty area for {cell_type}")
    row["cells"] += 1
    row["area"] += areas[cell_type]
    if re.match(r"(SDF|DFF)", cell_type):
        row["flops"] += 1
    if cell_type.endswith("_SL"):
        row["slvt"] += 1
    if re.match(r"(BUF|HB|TIE)", cell_type):
        row["buffers"] += 1


def count_hierarchy(path, areas):
    with open(path) as file:
        modules = json.load(file)["modules"]

    rows = {unit: new_row() for unit in ORDER}
    seen = set()

    def walk(module, unit, instance):
        base = module.split("$")[0].lstrip("\\")
        if base in UNITS:
            unit = UNITS[base]
            if instance not in seen:
                seen.add(instance)
                rows[unit]["instances"] += 1
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                walk(kind, unit, f"{instance}/{name}")
            else:
                add_cell(rows[unit], kind, areas)

    walk(TOP, "top level", TOP)
    return rows


def count_netlist(path, areas):
    row = new_row()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                add_cell(row, match.group(1), areas)
    return {"netlist": row}


def table(rows, title):
    lines = [title, ""]
    header = f"{'Unit':<18} {'Inst':>5} {'Cells':>8} {'Flops':>7} {'Buf/tie':>8} {'SLVT':>7} {'Area um2':>10} {'Macros':>6}"
    lines += [header, "-" * len(header)]
    total = new_row()
    for unit, row in rows.items():
        lines.append(f"{unit:<18} {row['instances'] or '':>5} {row['cells']:>8,} {row['flops']:>7,} "
                     f"{row['buffers']:>8,} {row['slvt']:>7,} {row['area']:>10.1f} {row['macros'] or '':>6}")
        for key in total:
            total[key] += row[key]
    lines.append("-" * len(header))
    lines.append(f"{'Total':<18} {'':>5} {total['cells']:>8,} {total['flops']:>7,} "
                 f"{total['buffers']:>8,} {total['slvt']:>7,} {total['area']:>10.1f} {total['macros']:>6}")
    share = total["slvt"] / total["cells"] if total["cells"] else 0.0
    lines.append("")
    lines.append(f"SLVT share {100 * share:.1f}% of {total['cells']:,} cells (limit {100 * SLVT_LIMIT:.0f}%)")
    return "\n".join(lines), share


def main():
    parser = argparse.ArgumentParser(description="Cells per unit and SLVT share")
    parser.add_argument("synth_out", help="synthesis output folder (SYNTH_OUT)")
    parser.add_argument("--netlist", help="count a flat Verilog netlist instead, for example after placement")
    parser.add_argument("--output", help="table file (default: SYNTH_OUT/cell_count.txt)")
    args = parser.parse_args()

    areas = read_areas(default_libraries(args.synth_out))
    if args.netlist:
        rows = count_netlist(args.netlist, areas)
        title = f"Cells of {args.netlist}"
    else:
        rows = count_hierarchy(os.path.join(args.synth_out, f"{TOP}.hier.json"), areas)
        lanes = rows["resolve_lane"]["instances"]
        title = f"Cells per unit of {TOP}, LANES={lanes}, before flattening"

    text, share = table(rows, title)
    print(text)
    output = args.output or os.path.join(args.synth_out, "cell_count.txt")
    with open(output, "w") as file:
        file.write(text + "\n")

    if share > SLVT_LIMIT:
        print(f"cell_count: SLVT share {100 * share:.1f}% is over the limit", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
