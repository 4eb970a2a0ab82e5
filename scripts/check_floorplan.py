#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ======================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

# Each region of the specification's area table stays at or below this
UTILIZATION_LIMIT = 0.60
CHANNEL_MINIMUM = 14.0
GPU_CHAINS = 16
# Chain boxes may overlap where two regions meet
CHAIN_OVERLAP_LIMIT = 0.10
SOUTH_PREFIXES = ("xb_", "axi_")

STAGING_MACRO = "fakeram_256x128"
TILE_LIST_MACRO = "fakeram7_64x28"


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_lefs(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = {"width": 0.0, "height": 0.0, "class": ""}
                elif master and words[:1] == ["SIZE"]:
                    sizes[master]["width"] = float(words[1])
                    sizes[master]["height"] = float(words[3])
                elif master and words[:1] == ["CLASS"]:
                    sizes[master]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    components = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status,
                "x": float(x) / scale, "y": float(y) / scale, "orient": orient}

    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not match or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if layer and place:
            pins[match.group(1).replace("\\", "")] = {
                "layer": layer.group(1),
                "x": float(place.group(1)) / scale, "y": float(place.group(2)) / scale}
        else:
            pins[match.group(1).replace("\\", "")] = None
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def read_order(path):
    names = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line.split()[0])
            if not match:
                names.append(line.split()[0])
                continue
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]
    return names


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"clock": words[2], "length": int(words[4]),
                               "box": [float(value) for value in words[8:12]], "flops": []})
            else:
                chains[-1]["flops"].append(line)
    return chains


def layer_number(name):
    return int(name.lstrip("M"))


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check(arguments):
    faults = []
    notes = []
    settings = read_settings(arguments.settings)
    sizes = read_lefs(arguments.lef_dir)
    design = read_def(arguments.def_file)
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)

    components = design["components"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + float(settings["row_height"]))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    halo = float(settings["macro_halo"])
    grid = float(settings["macro_y_grid"])

    # Outline
    ratio = core_width / core_height
    notes.append("core %.2f x %.2f um, ratio %.3f" % (core_width, core_height, ratio))
    if abs(ratio - float(settings["aspect_ratio"])) > 0.02:
        faults.append("core ratio %.3f is not %s" % (ratio, settings["aspect_ratio"]))

    # Utilization
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        size = sizes.get(component["master"])
        if size is None:
            faults.append("no LEF size for %s" % component["master"])
            continue
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macros[name] = component
            macro_area += area
        elif "WELLTAP" not in size["class"]:
            cell_area += area
    utilization = cell_area / (core_width * core_height - macro_area)
    notes.append("utilization %.1f %%" % (100 * utilization))
    if utilization > UTILIZATION_LIMIT:
        faults.append("utilization %.1f %% is over %.0f %%" % (100 * utilization, 100 * UTILIZATION_LIMIT))

    # Macro arrangement
    def box(component):
        size = sizes[component["master"]]
        return (component["x"], component["y"],
                component["x"] + size["width"], component["y"] + size["height"])

    rams = sorted((box(component)[0], name) for name, component in macros.items()
                  if component["master"] == STAGING_MACRO)
    lists = sorted(((box(component)[1], name) for name, component in macros.items()
                    if component["master"] == TILE_LIST_MACRO), reverse=True)
    if len(rams) != 6 or len(lists) != 8:
        faults.append("found %d %s and %d %s" % (len(rams), STAGING_MACRO, len(lists), TILE_LIST_MACRO))
    for index, (_, name) in enumerate(rams):
        component = macros[name]
        left, bottom, right, top = box(component)
        wanted = "FN" if index % 2 == 0 else "N"
        if component["orient"] != wanted:
            faults.append("%s is %s, not %s" % (name, component["orient"], wanted))
        if core[3] - top >= grid or top > core[3] + 1e-6:
            faults.append("%s is not flush with the north edge" % name)
        if index % 2 == 1:
            channel = left - box(macros[rams[index - 1][1]])[2]
            if channel < max(CHANNEL_MINIMUM, float(settings["channel_width"])) - 1e-6:
                faults.append("channel left of %s is %.2f um" % (name, channel))
        elif index > 0:
            gap = left - box(macros[rams[index - 1][1]])[2]
            if abs(gap) > 1e-6:
                faults.append("pairs do not abut left of %s (%.3f um)" % (name, gap))
        pattern = settings["staging_pattern"] if index < 4 else settings["bitmap_pattern"]
        if not re.fullmatch(pattern.replace("*", ".*"), name):
            faults.append("%s stands where a %s macro belongs" % (name, pattern))
    if rams and abs(box(macros[rams[-1][1]])[2] - core[2]) > 1e-6:
        faults.append("the bitmap pair is not flush with the east edge")
    # The first list is flush north; each later one sits list_gap below
    # the one above it (flow/floorplan.tcl), to within a placement grid
    list_gap = float(settings["list_gap"])
    column_top = core[3]
    wanted_gap = 0.0
    for _, name in lists:
        component = macros[name]
        left, bottom, right, top = box(component)
        if component["orient"] != "FN":
            faults.append("%s is %s, its pins do not face east" % (name, component["orient"]))
        if abs(left - core[0]) > 1e-6:
            faults.append("%s is not flush with the west edge" % name)
        gap = column_top - top
        if gap < wanted_gap - 1e-6 or gap - wanted_gap >= grid:
            faults.append("%s stands %.3f um below the macro above, not %.3f um"
                          % (name, gap, wanted_gap))
        column_top = bottom
        wanted_gap = list_gap
    column_bottom = column_top

    # Keep-outs
    keepouts = []
    for component in macros.values():
        left, bottom, right, top = box(component)
        keepouts.append((left - halo, bottom - halo, right + halo, top + halo))
    intruders = []
    for name, component in components.items():
        size = sizes[component["master"]]
        if size["class"].startswith("BLOCK") or "WELLTAP" in size["class"]:
            continue
        x = component["x"] + size["width"] / 2
        y = component["y"] + size["height"] / 2
        if any(left < x < right and bottom < y < top for left, bottom, right, top in keepouts):
            intruders.append(name)
    notes.append("%d cells inside macro keep-outs" % len(intruders))
    if intruders and arguments.global_placement:
        notes.append("keep-outs are judged after legalization, not on a global placement")
    elif intruders:
        faults.append("%d cells inside macro keep-outs, e.g. %s" % (len(intruders), intruders[0]))

    # Pins
    die = design["die"]
    order = read_order(arguments.pins)
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    if unplaced:
        faults.append("%d pins unplaced, e.g. %s" % (len(unplaced), unplaced[0]))
    previous = None
    for name in order:
        pin = pins.get(name)
        if pin is None:
            faults.append("south pin %s is missing" % name)
            continue
        if abs(pin["y"] - die[1]) > 0.5 or pin["layer"] != settings["south_pin_layer"]:
            faults.append("%s is not a south pin on %s" % (name, settings["south_pin_layer"]))
        if previous is not None and pin["x"] <= previous:
            faults.append("%s breaks the south pin order" % name)
        previous = pin["x"]
    for name, pin in pins.items():
        if pin is None or name in order:
            continue
        if name.startswith(SOUTH_PREFIXES):
            faults.append("%s is missing from the south pin order" % name)
        elif abs(pin["x"] - die[0]) > 0.5 or pin["layer"] != settings["west_pin_layer"]:
            faults.append("%s is not a west pin on %s" % (name, settings["west_pin_layer"]))
        elif pin["y"] > column_bottom - halo:
            faults.append("%s stands behind the tile-list column" % name)

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if layer_number(highest) > layer_number(top_layer):
            faults.append("%s reach %s, above %s" % (key, highest, top_layer))
    for name, pin in pins.items():
        if pin and layer_number(pin["layer"]) > layer_number(top_layer):
            faults.append("pin %s is on %s, above %s" % (name, pin["layer"], top_layer))

    # Scan chains
    if not os.path.exists(arguments.chains):
        faults.append("no chain list at %s" % arguments.chains)
        return faults, notes
    chains = read_chains(arguments.chains)
    gpu = [chain for chain in chains if chain["clock"] == "gpu_clk"]
    ref = [chain for chain in chains if chain["clock"] == "ref_clk"]
    if len(gpu) != GPU_CHAINS or len(ref) != 1:
        faults.append("%d gpu_clk and %d ref_clk chains" % (len(gpu), len(ref)))
    lengths = [chain["length"] for chain in gpu]
    notes.append("chain lengths %s" % lengths)
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("gpu_clk chains differ by %d flops" % (max(lengths) - min(lengths)))
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        faults.append("a flop stands in two chains")
    missing = scan_flops - set(stitched)
    unknown = set(stitched) - scan_flops
    if missing:
        faults.append("%d scan flops in no chain, e.g. %s" % (len(missing), sorted(missing)[0]))
    if unknown:
        faults.append("%d chain entries are no scan flop, e.g. %s" % (len(unknown), sorted(unknown)[0]))
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append("a chain lists %d flops for a length of %d" % (len(chain["flops"]), chain["length"]))

    def area(box_value):
        return max(0.0, box_value[2] - box_value[0]) * max(0.0, box_value[3] - box_value[1])

    overlap = 0.0
    for index, first in enumerate(gpu):
        for second in gpu[index + 1:]:
            shared = (max(first["box"][0], second["box"][0]), max(first["box"][1], second["box"][1]),
                      min(first["box"][2], second["box"][2]), min(first["box"][3], second["box"][3]))
            overlap += area(shared)
    total = sum(area(chain["box"]) for chain in gpu)
    if total and overlap / total > CHAIN_OVERLAP_LIMIT:
        faults.append("gpu_clk chain regions overlap by %.0f %% of their area" % (100 * overlap / total))
    notes.append("chain region overlap %.1f %%" % (100 * overlap / total if total else 0))
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pins", default="flow/pins/south_order.txt")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", default="signoff/oilbird_rsv.limits.toml")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the DEF holds a global placement, not yet legalized")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    faults, notes = check(arguments)
    for note in notes:
        print("note: " + note)
    for fault in faults:
        print("FAIL: " + fault)
    print("floorplan check: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
