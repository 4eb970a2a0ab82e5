# ======================================================================
# handoff_sdc_compare.py
# Timing with hand-off constraints against their source
# ======================================================================

import sys

SIDES = ("max", "min")


def read_figures(path):
    figures = {"slacks": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "constraints" and len(fields) == 2:
                figures["constraints"] = fields[1]
            elif kind in ("worst", "endpoints") and len(fields) == 3 and fields[1] in SIDES:
                figures[kind, fields[1]] = fields[2]
            elif kind == "unconstrained" and len(fields) == 2:
                figures["unconstrained"] = fields[1]
            elif kind == "slack" and len(fields) == 6 and fields[1] in SIDES:
                figures["slacks"].setdefault(tuple(fields[1:5]), []).append(fields[5])
            else:
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()}")
    wanted = ["constraints", "unconstrained"] + [(kind, side) for kind in ("worst", "endpoints") for side in SIDES]
    missing = [str(key) for key in wanted if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for side in SIDES:
        count = sum(len(values) for key, values in figures["slacks"].items() if key[0] == side)
        if count != int(figures["endpoints", side]):
            raise ValueError(f"{path}: {count} {side} slacks for {figures['endpoints', side]} endpoints")
    return figures


def picoseconds(nanoseconds):
    return f"{float(nanoseconds) * 1000:+.3f}"


def row(case, label, figures, verdict):
    return (f"{case:<22} {label:<10} {picoseconds(figures['worst', 'max']):>11} "
            f"{picoseconds(figures['worst', 'min']):>11} {figures['endpoints', 'max']:>10} "
            f"{figures['endpoints', 'min']:>10} {figures['unconstrained']:>13}  {verdict}")


def main(arguments):
    if not arguments or len(arguments) % 3:
        sys.exit("usage: handoff_sdc_compare.py CASE SOURCE_FIGURES GENERATED_FIGURES [...]")

    print(f"{'Case':<22} {'File':<10} {'Setup (ps)':>11} {'Hold (ps)':>11} {'Setup ends':>10} "
          f"{'Hold ends':>10} {'Unconstrained':>13}  Verdict")
    failed = 0
    for at in range(0, len(arguments), 3):
        case, source_path, generated_path = arguments[at:at + 3]
        try:
            source = read_figures(source_path)
            generated = read_figures(generated_path)
        except (OSError, ValueError) as error:
            print(f"{case:<22} FAIL: {error}")
            failed += 1
            continue

        faults = []
        for side, name in zip(SIDES, ("setup", "hold")):
            if source["worst", side] != generated["worst", side]:
                faults.append(f"worst {name}")
            if source["endpoints", side] != generated["endpoints", side]:
                faults.append(f"{name} endpoints")
        if source["unconstrained"] != generated["unconstrained"]:
            faults.append("unconstrained")
        keys = set(source["slacks"]) | set(generated["slacks"])
        moved = [key for key in sorted(keys)
                 if sorted(source["slacks"].get(key, [])) != sorted(generated["slacks"].get(key, []))]
        if moved:
            faults.append(f"slack at {len(moved)} endpoint(s)")

        print(row(case, "source", source, ""))
        print(row("", "generated", generated, "FAIL: " + ", ".join(faults) if faults else "same"))
        for side, role, clock, pin in moved[:5]:
            before = ", ".join(source["slacks"].get((side, role, clock, pin), ["none"]))
            after = ", ".join(generated["slacks"].get((side, role, clock, pin), ["none"]))
            print(f"    {role} {clock} {pin}: {before} ns in the source, {after} ns generated")
        failed += bool(faults)

    cases = len(arguments) // 3
    print(f"{cases - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
