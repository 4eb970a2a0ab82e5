# ======================================================================
# spare_list.py
# Spare groups with the cells used and left
# ======================================================================

import argparse
import os
import sys
from collections import Counter

from spare_dump import load


def kind_of(master):
    return master.split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="B0 database (.odb) or a dump of it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", nargs="+", default=["issue_rule", "error_flag"])
    arguments = parser.parse_args()

    try:
        source, rows = load(arguments.database)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"spare_list: FAIL {error}")
        return 1

    groups = {}
    for row in rows:
        if row["group"] != "-":
            groups.setdefault(row["group"], []).append(row)
    if not groups:
        print("spare_list: FAIL no spare group in the database")
        return 1

    widths = {change: max(len(change), 12) for change in arguments.changes}
    taken = {change: Counter() for change in arguments.changes}
    left = Counter()
    lines = []
    for group in sorted(groups, key=int):
        cells = groups[group]
        x = sum(row["x_um"] for row in cells) / len(cells)
        y = sum(row["y_um"] for row in cells) / len(cells)
        columns = []
        for change in arguments.changes:
            names = sorted(row["instance"][len(f"spare_{group}_"):] for row in cells if row["change"] == change)
            taken[change].update(kind_of(row["master"]) for row in cells if row["change"] == change)
            columns.append(",".join(names) or "-")
            widths[change] = max(widths[change], len(columns[-1]))
        free = [row for row in cells if row["change"] == "-" and not row["instance"].endswith("_tielo")]
        left.update(kind_of(row["master"]) for row in free)
        lines.append((group, x, y, columns, f"{len(free)} of {len(cells) - 1}"))

    with open(arguments.out, "w") as out:
        out.write("# Spare cells of stepping B0, taken and left\n")
        out.write(f"# Made by scripts/spare_list.py from {os.path.basename(source)}\n")
        out.write("# A group's TIELO also holds its unused inputs, so it is never counted as left.\n")
        out.write("#\n")
        header = f"{'group':<6} {'x_um':>8} {'y_um':>8}  " + \
                 "  ".join(f"{change:<{widths[change]}}" for change in arguments.changes) + "  left\n"
        out.write(header)
        for group, x, y, columns, free in lines:
            out.write(f"{group:<6} {x:>8.2f} {y:>8.2f}  " +
                      "  ".join(f"{column:<{widths[change]}}" for column, change in zip(columns, arguments.changes)) +
                      f"  {free}\n")
        out.write("#\n")
        for change in arguments.changes:
            cells = ", ".join(f"{kind} {count}" for kind, count in sorted(taken[change].items())) or "none"
            out.write(f"# taken by {change}: {sum(taken[change].values())} ({cells})\n")
        out.write(f"# left: {sum(left.values())} ({', '.join(f'{kind} {count}' for kind, count in sorted(left.items()))})\n")

    print(f"spare_list: {len(groups)} groups, {sum(sum(counter.values()) for counter in taken.values())} cells "
          f"taken, {sum(left.values())} left, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
