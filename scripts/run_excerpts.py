#!/usr/bin/env python3
# ======================================================================
# run_excerpts.py
# Short excerpts of a sign-off run's reports for a run record
# ======================================================================
"""Writes the worst setup and hold path, or the power and IR items, of
a sign-off output folder, for the excerpts beside a run record.

    run_excerpts.py paths FOLDER LABEL   worst func setup path at SS and
                                          hold path at FF
    run_excerpts.py power LABEL FOLDER [LABEL FOLDER ...]
                                          power and ir items of report.json

A report without a path, or a report.json without its power or ir
items, is an error: the excerpt is not written half."""

import json
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"\n(?=Startpoint:)")
SLACK = re.compile(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")


def worst_path(report):
    text = Path(report).read_text()
    worst = None
    for block in PATH_START.split(text):
        block = block.strip()
        if not block.startswith("Startpoint:"):
            continue
        found = SLACK.search(block)
        if found is None:
            sys.exit(f"run_excerpts: a path in {report} has no slack line")
        slack = float(found.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block)
    if worst is None:
        sys.exit(f"run_excerpts: no path in {report}")
    return worst[1]


def paths(folder, label):
    timing = Path(folder) / "timing" / "func"
    setup = worst_path(timing / "SS" / "setup.rpt")
    hold = worst_path(timing / "FF" / "hold.rpt")
    print(f"{label}: worst setup path (func, SS) and worst hold path (func, FF) "
          "of the sign-off command's timing reports (ns), by scripts/run_excerpts.py")
    print()
    print(setup)
    print()
    print()
    print(hold)


def power(pairs):
    lines = ["Power and IR drop by the sign-off command's power and ir checks, "
             "items as reported, by scripts/run_excerpts.py", ""]
    for label, folder in pairs:
        report = json.loads((Path(folder) / "report.json").read_text())
        lines.append(label)
        for name in ("power", "ir"):
            check = report["checks"].get(name)
            if not check or not check.get("items"):
                sys.exit(f"run_excerpts: {folder}/report.json has no {name} items")
            for item in check["items"]:
                lines.append(f"  {name:5}  {item['name']:18} {item['text']}")
        figures = report["checks"]["power"]["figures"]
        parts = [f"{key[:-3]} {figures[key]['value']:.2f}" for key in
                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "macro_power_mw")]
        lines.append("  power  " + ", ".join(parts) + " mW")
        lines.append("")
    print("\n".join(lines))


def main(argv):
    if len(argv) == 3 and argv[0] == "paths":
        paths(argv[1], argv[2])
    elif len(argv) >= 3 and argv[0] == "power" and len(argv) % 2 == 1:
        power(list(zip(argv[1::2], argv[2::2])))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
