# ======================================================================
# spare_count.py
# Spare and tie cells taken by each B0 change
# ======================================================================

import argparse
import sys

from spare_dump import load

KINDS = (("flops", ("SDFH",)), ("ties", ("TIEHI", "TIELO")))


def kind_of(master):
    for kind, prefixes in KINDS:
        if master.startswith(prefixes):
            return kind
    return "gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="B0 database (.odb) or a dump of it")
    parser.add_argument("--changes", nargs="+", default=["issue_rule", "error_flag"])
    parser.add_argument("--limit", type=int, default=30)
    arguments = parser.parse_args()

    try:
        source, rows = load(arguments.database)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"spare_count: FAIL {error}")
        return 1

    failures = []
    if not any(row["group"] != "-" for row in rows):
        failures.append("no spare group in the database")

    counts = {change: {"gates": 0, "flops": 0, "ties": 0} for change in arguments.changes}
    for row in rows:
        change = row["change"]
        if row["in_use"] and change == "-":
            failures.append(f"{row['instance']} is connected but taken by no change")
            continue
        if change == "-":
            continue
        if not row["in_use"]:
            failures.append(f"{row['instance']} is taken by {change} but drives nothing")
        if change not in counts:
            failures.append(f"{row['instance']} is taken by an unknown change {change}")
            continue
        counts[change][kind_of(row["master"])] += 1

    print(f"spare cells of {source}")
    print(f"{'change':<12} {'gates':>6} {'flops':>6} {'ties':>6} {'total':>6} {'limit':>6}")
    for change, count in counts.items():
        total = sum(count.values())
        print(f"{change:<12} {count['gates']:>6} {count['flops']:>6} {count['ties']:>6} "
              f"{total:>6} {arguments.limit:>6}")
        if total == 0:
            failures.append(f"{change} takes no cell")
        if total > arguments.limit:
            failures.append(f"{change} takes {total} cells, over {arguments.limit}")

    for failure in failures:
        print(f"spare_count: FAIL {failure}")
    if failures:
        return 1
    print("spare_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
