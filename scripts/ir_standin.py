#!/usr/bin/env python3
# ======================================================================
# ir_standin.py
# Power and IR drop where a zero macro power stops sign-off
# ======================================================================

import argparse
import json
import os
import re
import subprocess
import sys

# The sign-off command rejects a macro_mw of zero for a macro, which the
# limits give the 64x28 lists, in its power and ir checks. This check runs
# the command's own power and ir checks on a configuration that differs
# only there, by 1 uW a macro, so that it takes no less power than the
# limits do.
STAND_IN_MW = 0.001
CHECKS = ("power", "ir")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

def stand_in_limits(text, macro):
    line_pattern = re.compile(r"^macro_mw\s*=\s*\{(.*)\}\s*$", re.M)
    line = line_pattern.search(text)
    if not line:
        raise CannotRun("the limits give no macro_mw line")
    entries = dict(re.findall(r"(\w+)\s*=\s*([0-9.]+)", line.group(1)))
    if macro not in entries:
        raise CannotRun(f"the limits' macro_mw names no {macro}")
    if float(entries[macro]) > 0.0:
        raise CannotRun(f"the limits give {macro} {entries[macro]} mW, above zero, so sign-off's own power and ir checks apply")
    entries[macro] = f"{STAND_IN_MW}"
    body = ", ".join(f"{name} = {value}" for name, value in entries.items())
    return text[:line.start()] + f"macro_mw = {{ {body} }}" + text[line.end():]


def stand_in_config(text, limits_path, name):
    include_pattern = re.compile(r'^include\s*=\s*"[^"]*"\s*$', re.M)
    if len(include_pattern.findall(text)) != 1:
        raise CannotRun("the configuration has not exactly one include line")
    text = include_pattern.sub(f'include = "{limits_path}"', text)
    if not re.search(r"^name\s*=", text, re.M):
        text = text.replace(f'include = "{limits_path}"', f'include = "{limits_path}"\nname = "{name}"', 1)
    return text


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def read_report(report_path):
    if not os.path.isfile(report_path):
        raise CannotRun(f"no report {report_path}")
    with open(report_path) as stream:
        return json.load(stream)


def read_verdict(report, name):
    check = report.get("checks", {}).get(name)
    if check is None:
        raise CannotRun(f"the report has no {name} check")
    items = check.get("items", [])
    if not items:
        raise CannotRun(f"the {name} check has no item")
    return check["status"], items, report.get("figures", {})


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stand-in static IR check")
    parser.add_argument("--config", default="signoff/oilbird_rsv.toml")
    parser.add_argument("--macro", default="fakeram7_64x28")
    parser.add_argument("--out", default="build/signoff/ir_standin")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", "-D", action="append", default=[], metavar="VAR=VALUE",
                        help="passed to signoff run as -D")
    arguments = parser.parse_args()
    name = os.path.splitext(os.path.basename(arguments.config))[0]

    work = arguments.out + "_config"
    os.makedirs(work, exist_ok=True)
    try:
        with open(arguments.config) as stream:
            config = stream.read()
        include = re.search(r'^include\s*=\s*"([^"]*)"', config, re.M)
        if not include:
            raise CannotRun(f"{arguments.config} includes no limits")
        with open(include.group(1)) as stream:
            limits = stand_in_limits(stream.read(), arguments.macro)
        limits_path = os.path.join(work, "limits.toml")
        with open(limits_path, "w") as stream:
            stream.write(limits)
        config_path = os.path.join(work, f"{name}.toml")
        with open(config_path, "w") as stream:
            stream.write(stand_in_config(config, limits_path, name))

        command = ["signoff", "run", config_path, "--only", ",".join(CHECKS), "-j", str(arguments.threads),
                   "--out", arguments.out]
        for define in arguments.define:
            command += ["-D", define]
        print(" ".join(command), flush=True)
        subprocess.run(command, check=False)
        report = read_report(os.path.join(arguments.out, "report.json"))
        verdicts = [read_verdict(report, name) for name in CHECKS]
    except (CannotRun, OSError, ValueError) as error:
        print(f"ir-standin: FAIL: {error}")
        return 1

    failed = 0
    for name, (status, items, figures) in zip(CHECKS, verdicts):
        for item in items:
            print(f"ir-standin: {name} {item.get('status', '?'):5s} {item.get('name', '?')}  {item.get('text', '')}")
        if status != "pass":
            print(f"ir-standin: FAIL: the {name} check's status is {status}")
            failed += 1
    figures = verdicts[-1][2]
    for name in sorted(figures):
        if name.startswith(("ir_", "power")):
            print(f"ir-standin: {name} {figures[name]}")
    if failed:
        return 1
    print("ir-standin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
