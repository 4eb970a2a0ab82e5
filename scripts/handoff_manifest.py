#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py
# Manifest of the hand-off views of both steppings
# ======================================================================
"""Lists every file of each stepping's hand-off folder with its size,
SHA-256 and the checks it passed, and the files handed over from the
repository, for runs/handoff-manifest.txt.

    handoff_manifest.py --run NAME --commit SHA --out FILE
                        STEPPING=RUN_FOLDER:SIGNOFF_FOLDER ...

A check counts as passed only where its evidence holds the pass line.
A view that is not handed over, a failed or missing check and a file
that the table below does not know are written into the manifest as
faults, and the script then fails."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

DESIGN = "oilbird_rsv"

# Checks of each view: name, evidence in the run folder, pass line. An
# evidence of None marks a check read from the sign-off report instead.
SESSION_PASS = r"FLW-0204\] {what} \S+: passed"
VIEW_CHECKS = {
    ".odb": [("sign-off", None, None)],
    ".gds": [("sign-off", None, None),
             ("top cell", "logs/handoff_gds.log", r"^  top cells \['oilbird_rsv'\]")],
    ".lef": [("abstract read back", "logs/handoff_check_abstract.log", SESSION_PASS.format(what="abstract"))],
    ".v": [("netlist read back", "logs/handoff_check_netlist.log", SESSION_PASS.format(what="netlist"))],
    ".spef": [("annotation of the netlist", "logs/handoff_check_netlist.log", SESSION_PASS.format(what="netlist"))],
}
for corner, role in (("ss", "slow"), ("ff", "fast")):
    for side in ("late", "early"):
        VIEW_CHECKS[f"_{corner}_{side}.lib"] = [
            ("model read back", f"logs/handoff_check_timing_{role}_{side}.log", SESSION_PASS.format(what="model")),
            ("late and early models against block", f"handoff_work/model_{corner}_check.txt",
             r"^model check .*: PASS$")]
for mode in ("func", "scan_shift"):
    for corner in ("SS", "TT", "FF"):
        VIEW_CHECKS[f"_{mode}_{corner.lower()}.sdc"] = [
            ("read with the netlist", "logs/handoff_check_netlist.log", SESSION_PASS.format(what="netlist")),
            ("picks equal to sign-off's", f"logs/handoff_sdc_{mode}_{corner}.log", r"FLW-0245\] picks match"),
            ("same timing as the source", "handoff_work/sdc_check.txt",
             rf"^\S+ {mode} {corner} .*\n +generated .* same$")]

REPOSITORY_FILES = [
    ("flow/pins/south_order.txt", "Transcribed south pin order"),
    ("runs/b0-spare-cells.txt", "Spare cells of B0, taken and left"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def suffix_of(name):
    if not name.startswith(DESIGN):
        return None
    rest = name[len(DESIGN):]
    return rest if rest in VIEW_CHECKS else None


def signoff_verdict(signoff, view, digest):
    report = signoff / "report.json"
    if not report.is_file():
        return f"FAILED sign-off ({report} is missing)"
    data = json.loads(report.read_text())
    judged = [name for name, value in data.get("inputs", {}).items()
              if name.endswith("9_final" + view) and value == digest]
    if not judged:
        return f"FAILED sign-off ({report} judged no file equal to this one)"
    if data.get("verdict") != "PASS":
        return f"FAILED sign-off (verdict {data.get('verdict')})"
    return f"sign-off PASS ({judged[0]})"


def evidence_check(run_folder, check, evidence, pattern):
    path = run_folder / evidence
    if not path.is_file():
        return f"FAILED {check} ({evidence} is missing)"
    text = path.read_text()
    if not re.search(pattern, text, re.MULTILINE):
        last = text.strip().splitlines()[-1].strip() if text.strip() else "empty"
        return f"FAILED {check} ({evidence} has no pass line, ends '{last}')"
    return check


def stepping_rows(run_folder, signoff, errors):
    handoff = run_folder / "handoff"
    files = {path.name: path for path in handoff.iterdir() if path.is_file()} if handoff.is_dir() else {}
    for name in sorted(files):
        if name[len(DESIGN):] not in VIEW_CHECKS or not name.startswith(DESIGN):
            errors.append(f"{files[name]} is no view the manifest knows")
    rows = []
    for suffix, checks in VIEW_CHECKS.items():
        name = DESIGN + suffix
        path = files.get(name)
        digest = sha256(path) if path else None
        results = []
        for check, evidence, pattern in checks:
            if evidence is None:
                results.append(signoff_verdict(signoff, suffix, digest) if path else f"FAILED {check} (no file)")
            else:
                results.append(evidence_check(run_folder, check, evidence, pattern))
        failed = [result for result in results if result.startswith("FAILED")]
        errors.extend(f"{handoff / name}: {result}" for result in failed)
        if path is None:
            errors.append(f"{handoff / name} is not handed over")
            rows.append((name, "-", "not handed over", results))
        else:
            rows.append((name, path.stat().st_size, digest, results))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the run")
    parser.add_argument("steppings", nargs="+", help="NAME=RUN_FOLDER:SIGNOFF_FOLDER")
    args = parser.parse_args()

    errors = []
    sections = []
    for item in args.steppings:
        match = re.fullmatch(r"(\w+)=([^:]+):(.+)", item)
        if not match:
            sys.exit(f"handoff_manifest: '{item}' is not NAME=RUN_FOLDER:SIGNOFF_FOLDER")
        name, run_folder, signoff = match.group(1), Path(match.group(2)), Path(match.group(3))
        sections.append((name, run_folder, stepping_rows(run_folder, signoff, errors)))

    chains = Path(args.chains)
    extra = [(args.chains, "Scan chain list of the run, for both steppings")] if chains.is_file() else []
    if not extra:
        errors.append(f"{chains} is missing")
    for path, _ in REPOSITORY_FILES:
        if not Path(path).is_file():
            errors.append(f"{path} is missing")

    lines = [
        "# Hand-off manifest of oilbird_rsv",
        f"# Made by scripts/handoff_manifest.py from the hand-off of run {args.run}, made at commit {args.commit}",
        "# Sizes in bytes. A check counts as passed only where its evidence holds its pass line.",
        f"# Faults: {len(errors)}" + ("" if errors else ", every view handed over and every check passed"),
    ]
    lines += [f"#   {error}" for error in errors]
    for name, run_folder, rows in sections:
        lines += ["", f"## Stepping {name.upper()}, {run_folder / 'handoff'}", ""]
        width = max(len(row[0]) for row in rows)
        for file, size, digest, passed in rows:
            lines.append(f"{file:<{width}}  {size:>11}  {digest:<64}  {'; '.join(passed)}")
    lines += ["", "## From the run folder and the repository", ""]
    for path, what in extra + REPOSITORY_FILES:
        if Path(path).is_file():
            lines.append(f"{path:<34}  {Path(path).stat().st_size:>11}  {sha256(path)}  {what}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.out} written, {sum(len(rows) for _, _, rows in sections)} views")
    for error in errors:
        print(f"handoff_manifest: {error}", file=sys.stderr)
    if errors:
        sys.exit(f"handoff_manifest: {len(errors)} fault(s)")


if __name__ == "__main__":
    main()
