#!/usr/bin/env python3
# ======================================================================
# model_cause.py
# Splits the clock-to-output difference between a timing model and its
# block into the driver's delay and the wire between driver and port
# ======================================================================
"""Reads the load-response tables that flow/model_check.tcl writes with
MODEL_CAUSE_TABLE set, one of the block and one of the model at the same
corner, and prints for each interface output and edge, in ps:

  block   the block's late arrival at the port with 4 fF, less that with 0 fF
  driver  the same at the pin of the cell that drives the port's net
  wire    block less driver: the delay that the 4 fF add on the wire
  model   the model's arrival with 4 fF less that with 0 fF
  diff0   model less block with 0 fF on the port
  diff4   model less block with 4 fF, as in the model check

diff4 equals diff0 plus model less block. This is an analysis and judges
nothing, but a table that cannot be read, a port missing from either
side or a value missing at one load or on one side only stops it with an
error. An output with no arrival on either side (a tied output) is
counted and left out.

    model_cause.py [--tolerance PS] [--rows N] BLOCK_TABLE MODEL_TABLE"""

import argparse
import sys

COLUMNS = ["port", "load", "edge", "port_arrival", "driver", "driver_cell", "driver_arrival"]


def read_table(path, side):
    rows = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"model_cause: {path} does not start with the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"model_cause: {path} row {number} has {len(fields)} fields: {line!r}")
        row = dict(zip(COLUMNS, fields))
        # A port without a timed path (a tied output) has no arrival, at
        # its driver neither; main() accepts that only where the other
        # side has none as well
        values = [row["port_arrival"]] + ([row["driver_arrival"]] if side == "block" else [])
        if all(value == "none" for value in values):
            port_arrival = driver_arrival = None
        else:
            try:
                port_arrival = float(row["port_arrival"])
                driver_arrival = float(row["driver_arrival"]) if side == "block" else None
            except ValueError:
                sys.exit(f"model_cause: {path} row {number} has no arrival: {line!r}")
        if row["load"] not in ("0", "4") or row["edge"] not in ("rise", "fall"):
            sys.exit(f"model_cause: {path} row {number} has load {row['load']} and edge {row['edge']}")
        rows[(row["port"], row["edge"], row["load"])] = (port_arrival, driver_arrival, row["driver_cell"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tolerance", type=float, default=2.0, help="the model check's tolerance, ps")
    parser.add_argument("--rows", type=int, default=20, help="rows of the worst ports to print")
    parser.add_argument("block")
    parser.add_argument("model")
    args = parser.parse_args()

    block = read_table(args.block, "block")
    model = read_table(args.model, "model")
    if set(block) != set(model):
        missing = sorted(set(block) ^ set(model))[:5]
        sys.exit(f"model_cause: the two tables hold other ports or loads, for instance {missing}")

    results = []
    untimed = []
    for port, edge in sorted({(key[0], key[1]) for key in block}):
        arrivals = [side[(port, edge, load)][0] for side in (block, model) for load in ("0", "4")]
        if all(arrival is None for arrival in arrivals):
            untimed.append(f"{port} {edge}")
            continue
        if any(arrival is None for arrival in arrivals):
            sys.exit(f"model_cause: {port} {edge} has an arrival on one side or at one load only")
        b0, d0, cell = block[(port, edge, "0")]
        b4, d4, _ = block[(port, edge, "4")]
        m0 = model[(port, edge, "0")][0]
        m4 = model[(port, edge, "4")][0]
        results.append(dict(port=port, edge=edge, cell=cell, block=b4 - b0, driver=d4 - d0,
                            wire=(b4 - b0) - (d4 - d0), model=m4 - m0, diff0=m0 - b0, diff4=m4 - b4))

    print(f"# scripts/model_cause.py {args.block} {args.model}")
    print(f"# {len(results)} output edges; values in ps; load response = arrival with 4 fF less that with 0 fF")
    print(f"# {len(untimed)} output edges without an arrival on either side (tied outputs): "
          f"{', '.join(untimed[:6])}{' ...' if len(untimed) > 6 else ''}")
    header = f"  {'port':<22} {'edge':<5} {'driver cell':<22} {'block':>7} {'driver':>7} {'wire':>7} {'model':>7} {'diff0':>7} {'diff4':>7}"
    print(header)
    for row in sorted(results, key=lambda row: row["diff4"])[:args.rows]:
        print(f"  {row['port']:<22} {row['edge']:<5} {row['cell']:<22} {row['block']:7.2f} {row['driver']:7.2f} "
              f"{row['wire']:7.2f} {row['model']:7.2f} {row['diff0']:7.2f} {row['diff4']:7.2f}")

    beyond = [row for row in results if abs(row["diff4"]) > args.tolerance]
    print(f"# edges beyond {args.tolerance} ps with 4 fF: {len(beyond)}; with 0 fF: "
          f"{sum(abs(row['diff0']) > args.tolerance for row in results)}")
    print(f"# largest |diff0| {max(abs(row['diff0']) for row in results):.2f} ps; "
          f"largest |diff4| {max(abs(row['diff4']) for row in results):.2f} ps")
    if beyond:
        wire = [row["wire"] for row in beyond]
        gap = [row["model"] - row["driver"] for row in beyond]
        print(f"# on those edges: wire {min(wire):.2f} to {max(wire):.2f} ps, "
              f"model less driver {min(gap):.2f} to {max(gap):.2f} ps")


if __name__ == "__main__":
    main()
