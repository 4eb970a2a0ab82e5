#!/usr/bin/env python3
# ======================================================================
# bump_sources.py
# VDD and VSS bump feed points on the M9 straps
# ======================================================================

import argparse
import os
import re
import sys
import tomllib

from check_run import CannotRun, run

LAYER = "M9"
NETS = ("VDD", "VSS")
BUMP_PITCH = 40.0

# The bump array's phase over the block is set at chip level, and the
# integration notes require this one. A VDD bump column stands over the
# tile lists and the top VDD row lies within 3 um of the north edge, so
# no VDD load is more than half a pitch from a VDD bump. VSS bumps sit
# half a pitch from VDD in both directions.
ORIGIN = (14.0, 14.0)
OFFSET = {"VDD": (0.0, 0.0), "VSS": (20.0, 20.0)}

# A bump's pad lands on every strap of its net under it. The pad is half
# the 28.3 um between neighbouring VDD and VSS bumps, and each strap takes
# a feed point every 2 um along the chord that the pad covers.
PAD_DIAMETER = 14.0
POINT_STEP = 2.0

DUMP_TCL = """\
read_db {database}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open {output} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $scale"
foreach name {{{nets}}} {{
    set net [$block findNet $name]
    if {{$net eq "NULL"}} continue
    foreach swire [$net getSWires] {{
        foreach box [$swire getWires] {{
            if {{[$box isVia] || [[$box getTechLayer] getName] ne "{layer}"}} continue
            puts $out "wire $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
close $out
"""


# ----------------------------------------------------------------------
# Grid of the database
# ----------------------------------------------------------------------

def read_grid(database, work, timeout):
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "m9_wires.tcl")
    output = os.path.join(work, "m9_wires.txt")
    with open(script, "w") as stream:
        stream.write(DUMP_TCL.format(database=os.path.abspath(database), output=os.path.abspath(output),
                                     nets=" ".join(NETS), layer=LAYER))
    if os.path.exists(output):
        os.remove(output)
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "m9_wires.log"), timeout)

    die = None
    wires = {net: [] for net in NETS}
    line_pattern = re.compile(r"^(die|wire (\w+))((?: -?\d+){4,5})$")
    with open(output) as stream:
        for number, line in enumerate(stream, 1):
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                raise CannotRun(f"{output}:{number}: unparsed line: {line.strip()}")
            values = [int(value) for value in match.group(3).split()]
            if match.group(1) == "die":
                scale = values[4]
                die = [value / scale for value in values[:4]]
            else:
                wires[match.group(2)].append([value / scale for value in values])
    for net in NETS:
        if not wires[net]:
            raise CannotRun(f"no {LAYER} wire of {net} in {database}")
    return die, wires


# ----------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------

def centre(wire):
    return (wire[0] + wire[2]) / 2, (wire[1] + wire[3]) / 2


def vertical(wire):
    return wire[3] - wire[1] > wire[2] - wire[0]


def bump_centres(die, net):
    dx, dy = OFFSET[net]
    first_x = ORIGIN[0] + dx - BUMP_PITCH * int((ORIGIN[0] + dx - die[0]) // BUMP_PITCH)
    first_y = ORIGIN[1] + dy - BUMP_PITCH * int((ORIGIN[1] + dy - die[1]) // BUMP_PITCH)
    centres = []
    y = first_y
    while y <= die[3]:
        x = first_x
        while x <= die[2]:
            centres.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return centres


def pad_points(wire, bump):
    radius = PAD_DIAMETER / 2
    if vertical(wire):
        across, along, low, high = centre(wire)[0] - bump[0], bump[1], wire[1], wire[3]
    else:
        across, along, low, high = centre(wire)[1] - bump[1], bump[0], wire[0], wire[2]
    if abs(across) >= radius:
        return []
    half = (radius ** 2 - across ** 2) ** 0.5
    count = int(half // POINT_STEP)
    points = []
    for step in range(-count, count + 1):
        position = along + step * POINT_STEP
        if low <= position <= high:
            if vertical(wire):
                points.append((round(centre(wire)[0], 3), round(position, 3)))
            else:
                points.append((round(position, 3), round(centre(wire)[1], 3)))
    return points


def bump_points(die, wires, net):
    points = set()
    for bump in bump_centres(die, net):
        for wire in wires[net]:
            points.update(pad_points(wire, bump))
    return sorted(points)


def off_wire(die, wires, net, point):
    layer, x, y = point
    if layer != LAYER:
        return f"is on {layer}, not {LAYER}"
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        return "lies outside the die"
    if not any(wire[0] <= x <= wire[2] and wire[1] <= y <= wire[3] for wire in wires[net]):
        return f"lies on no {LAYER} wire of {net}"
    return None


def toml_lines(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in sorted(points[net], key=lambda point: (point[1], point[0])):
            lines.append(f'    ["{LAYER}", {x:6.2f}, {y:6.2f}],')
        lines.append("]")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bump feed points for the IR drop analysis")
    parser.add_argument("--odb", default="build/oilbird_rsv/3_pdn.odb", help="a database with the grid")
    parser.add_argument("--check", metavar="CONFIG",
                        help="check the points of a sign-off configuration instead of printing them")
    parser.add_argument("--work", default="build/figures/bumps")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        die, wires = read_grid(arguments.odb, arguments.work, arguments.timeout)
    except CannotRun as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1
    generated = {net: bump_points(die, wires, net) for net in NETS}

    if not arguments.check:
        print(toml_lines(generated))
        for net in NETS:
            print(f"# {net}: {len(generated[net])} points", file=sys.stderr)
        return 0

    with open(arguments.check, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    faults = 0
    for net in NETS:
        listed = sources.get(net, [])
        if not listed:
            print(f"FAIL: {arguments.check} gives no source for {net}")
            faults += 1
            continue
        for point in listed:
            problem = off_wire(die, wires, net, point)
            if problem:
                print(f"FAIL: {net} point {point} {problem}")
                faults += 1
        if sorted((x, y) for _, x, y in listed) != sorted(generated[net]):
            print(f"FAIL: the {net} points differ from the {len(generated[net])} that this script gives")
            faults += 1
        print(f"{net}: {len(listed)} points on {len(wires[net])} {LAYER} wires")
    print(f"bump sources: {faults} faults against {arguments.odb}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
