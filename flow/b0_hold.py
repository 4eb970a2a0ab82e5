# ======================================================================
# b0_hold.py
# Held copy for the incremental route, and the splice back
# ======================================================================

import argparse
import os
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Fill, decap and taps carry only the rails, which the grid's own wiring
# already holds, so the held copy goes without them
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_names(path):
    with open(path) as source:
        return {line.split()[1] for line in source if line.startswith("net ")}


def design_units(lines):
    return int(next(re.search(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
                    for line in lines if line.startswith("UNITS DISTANCE")))


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


# A section as entries of lines, each from its "- " line to its ";"
def entries_of(lines):
    entries = []
    current = None
    for line in lines:
        if current is None and line.strip().startswith("- "):
            current = [line.split()[1], []]
        if current is not None:
            current[1].append(line)
            if line.rstrip().endswith(";"):
                entries.append(current)
                current = None
    return entries


def entry_header(entry):
    text = "".join(entry)
    match = re.search(r"\s\+\s", text)
    return text[:match.start()] if match else text.rstrip().rstrip(";")


def routing_box(entry):
    text = " ".join(line.strip() for line in entry)
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", text)
    if not match:
        return None
    text = re.sub(r"RECT\s*\([^)]*\)", " ", text[match.start():])
    xs = []
    ys = []
    x = y = 0
    for point in POINT.finditer(text):
        x = x if point.group(1) == "*" else int(point.group(1))
        y = y if point.group(2) == "*" else int(point.group(2))
        xs.append(x)
        ys.append(y)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

# The touched nets are routed in rounds, one strip of the die at a time,
# each net in the strip of its cells' centre. A round's nets then span a
# part of the die, and later rounds hold the wiring of earlier ones.
def make_rounds(arguments):
    with open(arguments.design) as source:
        lines = source.readlines()
    touched = read_names(arguments.touched)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                    next(line for line in lines if line.startswith("DIEAREA")))
    left, right = int(die.group(1)), int(die.group(3))

    component_start, component_end = section(lines, "COMPONENTS")
    places = {}
    for line in lines[component_start + 1:component_end]:
        match = PLACED.match(line)
        if match:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    net_start, net_end = section(lines, "NETS")
    rounds = [[] for _ in range(arguments.count)]
    for name, entry in entries_of(lines[net_start + 1:net_end]):
        if name not in touched:
            continue
        xs = [places[instance][0] for instance, _ in CONNECTION.findall(entry_header(entry))
              if instance in places]
        centre = (min(xs) + max(xs)) / 2 if xs else left
        strip = min(arguments.count - 1, int((centre - left) * arguments.count / (right - left)))
        rounds[strip].append(name)

    for index, names in enumerate(rounds):
        folder = f"{arguments.out}/round_{index}"
        os.makedirs(folder, exist_ok=True)
        with open(f"{folder}/touched.txt", "w") as listing:
            listing.writelines(f"net {name}\n" for name in names)
        print(f"b0_hold: round {index}, {len(names)} touched nets")
    return 0


# ----------------------------------------------------------------------
# Held copy
# ----------------------------------------------------------------------

# First WIDTH and plain SPACING (without RANGE or other terms) of each layer
def layer_rules(path, units):
    widths = {}
    spacings = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif words[:1] == ["SPACING"] and words[2:3] == [";"] and layer and layer not in spacings:
                spacings[layer] = round(float(words[1]) * units)
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
    return widths, spacings


# Width and spacing of each layer of each rule in NONDEFAULTRULES
def nondefault_rules(lines):
    rules = {}
    if not any(line.startswith("NONDEFAULTRULES ") for line in lines):
        return rules
    start, end = section(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and rule is not None:
            terms = dict(zip(words[3::2], words[4::2]))
            rule[words[2]] = (int(terms.get("WIDTH", 0)), int(terms.get("SPACING", 0)))
    return rules


def net_rule(entry):
    match = re.search(r"\+ NONDEFAULTRULE\s+(\S+)", " ".join(entry))
    return match.group(1) if match else None


# One statement of regular wiring as special wiring of the same shapes:
# the width written out, each wire end's extension given, and a patch
# (RECT) as a short wire of its own. SHAPE STRIPE makes the router take
# each box as it is.
def special_statements(statement, widths, last, widened):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    width = widths[layer]
    points = []
    via = None
    rect = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if rect is not None:
                rect = [int(value) for value in values]
            else:
                points.append(values)
            index = close + 1
            continue
        if word == "RECT":
            rect = []
        elif word not in ("TAPER", "TAPERRULE", "MASK") and not word.isdigit() and word != "VIRTUAL":
            via = word
        index += 1

    resolved = []
    x, y = last
    for values in points:
        x = x if values[0] == "*" else int(values[0])
        y = y if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else width // 2
        resolved.append((x, y, extension))

    out = []
    if rect is not None:
        # A special wire is its centre line plus half its width each side,
        # so the patch runs across its even side, and one with both sides
        # odd grows by a unit, which only keeps other wires further off
        x0, y0, _ = resolved[-1]
        left, bottom, right, top = x0 + rect[0], y0 + rect[1], x0 + rect[2], y0 + rect[3]
        if (right - left) % 2 == 0 and (top - bottom) % 2:
            middle = (left + right) // 2
            out.append(f"{layer} {right - left} + SHAPE STRIPE ( {middle} {bottom} 0 ) ( {middle} {top} 0 )")
        else:
            height = top - bottom + (top - bottom) % 2
            middle = (bottom + top + 1) // 2 if (top - bottom) % 2 else (bottom + top) // 2
            out.append(f"{layer} {height} + SHAPE STRIPE ( {left} {middle} 0 ) ( {right} {middle} 0 )")
    elif len(resolved) >= 2:
        text = " ".join(f"( {px} {py} {pe} )" for px, py, pe in resolved)
        if layer in widened and "TAPER" not in words:
            width = widened[layer]
        out.append(f"{layer} {width} + SHAPE STRIPE {text}" + (f" {via}" if via else ""))
    elif resolved and via:
        px, py, _ = resolved[0]
        out.append(f"{layer} 0 + SHAPE STRIPE ( {px} {py} ) {via}")
    return out, (x, y)


# A copy of the connected design for routing the touched nets. Every
# other net near them moves, wiring and pins, to SPECIALNETS: the router
# takes special wiring as fixed shapes and needs no access to the pins of
# special nets, so it neither moves an untouched wire nor stops on one of
# their pins (DRT-1231). Cells and nets further off are left out, since
# the router's first pass over the whole design took over 30 GB.
def make_held(arguments):
    with open(arguments.design) as source:
        lines = source.readlines()
    touched = read_names(arguments.touched)
    units = design_units(lines)
    widths, spacings = layer_rules(arguments.tech_lef, units)
    reach = int(arguments.reach * units)

    # Special wiring carries no rule, so a held net's rule spacing beyond
    # the layer's own is drawn into its width on each side. The router then
    # keeps the adjacent tracks free as A0's route did. Tapered segments,
    # which run at the default rule near pins, keep their width. From M4 up
    # the wider shape falls under the LEF's wide-wire spacing (72 nm), so
    # the second track each side stays free as well.
    widened = {}
    for rule, layers in nondefault_rules(lines).items():
        widened[rule] = {layer: width + 2 * (spacing - spacings[layer])
                         for layer, (width, spacing) in layers.items()
                         if layer in spacings and spacing > spacings[layer]}

    component_start, component_end = section(lines, "COMPONENTS")
    special_start, special_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    specials = entries_of(lines[special_start + 1:special_end])
    nets = entries_of(lines[net_start + 1:net_end])

    places = {}
    for line in lines[component_start + 1:component_end]:
        match = PLACED.match(line)
        if match:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(2), line)

    # Each touched net's reach: its cells' bounding box and a margin
    windows = []
    for name, entry in nets:
        if name not in touched:
            continue
        points = [places[instance][:2] for instance, _ in CONNECTION.findall(entry_header(entry))
                  if instance in places]
        if points:
            windows.append((min(x for x, _ in points) - reach, min(y for _, y in points) - reach,
                            max(x for x, _ in points) + reach, max(y for _, y in points) + reach))

    # The die shrinks to the windows, since the router's memory follows the
    # die's area
    die = (min(window[0] for window in windows), min(window[1] for window in windows),
           max(window[2] for window in windows), max(window[3] for window in windows))
    sizes = macro_sizes(arguments.macro_lef, units)

    # A macro that reaches into the die comes in whole, and the die grows
    # around it, so that no pin lies outside (GRT-0028)
    cells = set()
    edge = 3 * units
    outer = (die[0] - edge, die[1] - edge, die[2] + edge, die[3] + edge)
    for name, (x, y, master, _) in places.items():
        if master in sizes:
            width, height = sizes[master]
            if overlaps((x, y, x + width, y + height), die):
                cells.add(name)
                outer = (min(outer[0], x), min(outer[1], y), max(outer[2], x + width), max(outer[3], y + height))
    # Everything inside comes in, since a new wire may run anywhere there,
    # and a ring as wide as a cell takes the pins of the cells at the edge
    for name, (x, y, master, _) in places.items():
        if master not in sizes and not master.startswith(PHYSICAL) and overlaps((x, y, x, y), outer):
            cells.add(name)
    die = (outer[0] - edge, outer[1] - edge, outer[2] + edge, outer[3] + edge)

    pins = {}
    pin_start, pin_end = section(lines, "PINS")
    for name, entry in entries_of(lines[pin_start + 1:pin_end]):
        match = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", "".join(entry))
        if match and overlaps((int(match.group(1)), int(match.group(2))) * 2, die):
            pins[name] = entry

    regular = []
    held = []
    ruled = 0
    for name, entry in nets:
        text = " ".join(line.strip() for line in entry).rstrip(";").rstrip()
        match = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", text)
        if name in touched:
            regular.append([entry_header(entry).rstrip() + " + USE SIGNAL ;\n"])
            continue
        box = routing_box(entry)
        if not match or box is None or not overlaps(box, die):
            continue
        connections = [f"( {instance} {pin} )" for instance, pin in CONNECTION.findall(entry_header(entry))
                       if (instance == "PIN" and pin in pins) or instance in cells]

        statements = []
        last = (0, 0)
        rule_widths = widened.get(net_rule(entry), {})
        ruled += bool(rule_widths)
        for part in re.split(r"\bNEW\b", text[match.end():]):
            if part.strip():
                converted, last = special_statements(part.strip(), widths, last, rule_widths)
                statements.extend(converted)
        wiring = "\n      NEW ".join(statements)
        held.append(f"    - {name} {' '.join(connections)} + USE SIGNAL\n      + ROUTED {wiring} ;\n")

    kept_cells = [places[name][3] for name in places if name in cells]
    out = [f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n" if line.startswith("DIEAREA") else line
           for line in lines[:component_start]]
    out.append(f"COMPONENTS {len(kept_cells)} ;\n")
    out.extend(kept_cells)
    out.extend(lines[component_end:pin_start])
    out.append(f"PINS {len(pins)} ;\n")
    for entry in pins.values():
        out.extend(entry)
    out.extend(lines[pin_end:special_start])
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    for _, entry in specials:
        out.extend(entry)
    out.extend(held)
    out.extend(lines[special_end:net_start])
    out.append(f"NETS {len(regular)} ;\n")
    for entry in regular:
        out.extend(entry)
    out.extend(lines[net_end:])
    with open(arguments.out, "w") as design:
        design.writelines(out)
    print(f"b0_hold: {len(regular)} touched nets to route, {len(held)} nets held as special wiring "
          f"({ruled} widened to their rule's spacing), {len(kept_cells)} of {len(places)} cells, "
          f"die {(die[2] - die[0]) / units:.1f} x {(die[3] - die[1]) / units:.1f} um")
    return 0


# ----------------------------------------------------------------------
# Guide input
# ----------------------------------------------------------------------

# The whole design, with the round's touched nets unwired, for the global
# router. In the held copy the special wiring takes every track from its
# gcells, and a touched pin there stops the global router (GRT-0229).
def make_unwired(arguments):
    touched = read_names(arguments.touched)
    with open(arguments.design) as source:
        lines = source.readlines()
    start, end = section(lines, "NETS")
    nets = entries_of(lines[start + 1:end])
    with open(arguments.out, "w") as design:
        design.writelines(lines[:start])
        design.write(f"NETS {len(nets)} ;\n")
        for name, entry in nets:
            if name in touched:
                design.write(entry_header(entry).rstrip() + " + USE SIGNAL ;\n")
            else:
                design.writelines(entry)
        design.writelines(lines[end:])
    return 0


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

# The touched nets take their new wiring from the routed held copy, and
# every other net keeps its own
def splice(arguments):
    touched = read_names(arguments.touched)

    with open(arguments.routed) as source:
        lines = source.readlines()
    start, end = section(lines, "NETS")
    routed = {name: entry for name, entry in entries_of(lines[start + 1:end])
              if name in touched and routing_box(entry)}

    with open(arguments.design) as source:
        lines = source.readlines()
    start, end = section(lines, "NETS")
    nets = entries_of(lines[start + 1:end])
    single_pin = {name for name, entry in nets if len(CONNECTION.findall(entry_header(entry))) < 2}
    missing = sorted(touched - set(routed) - single_pin)
    if missing:
        print(f"b0_hold: FAIL touched nets left without wiring: {' '.join(missing[:10])}")
        return 1

    spliced = []
    for name, entry in nets:
        if name in routed:
            header = entry_header(entry)
            routed_text = "".join(routed[name])
            entry = [header + routed_text[len(entry_header(routed[name])):]]
        spliced.extend(entry)
    with open(arguments.out, "w") as design:
        design.writelines(lines[:start])
        design.write(f"NETS {len(nets)} ;\n")
        design.writelines(spliced)
        design.writelines(lines[end:])
    print(f"b0_hold: {len(routed)} routed nets spliced into {len(nets)}")
    return 0


# ----------------------------------------------------------------------
# Rule spacing
# ----------------------------------------------------------------------

# Wire segments and patches of one net's regular wiring as boxes, each
# with its layer and whether it is tapered to the default rule
def wire_boxes(text, widths, rule_widths):
    boxes = []
    x = y = 0
    for part in re.split(r"\bNEW\b", text):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        tapered = "TAPER" in words
        width = widths[layer] if tapered or layer not in rule_widths else rule_widths[layer]
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
        points = []
        for point in POINT.finditer(re.sub(r"RECT\s*\([^)]*\)", " ", part)):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            extension = re.match(r"\(\s*\S+\s+\S+\s+(\d+)", point.group(0))
            points.append((x, y, int(extension.group(1)) if extension else width // 2))
        if rect:
            left, bottom, right, top = (int(value) for value in rect.groups())
            boxes.append((layer, tapered, (x + left, y + bottom, x + right, y + top)))
            continue
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                start, end = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                boxes.append((layer, tapered, (start, y0 - width // 2, end, y0 + width - width // 2)))
            else:
                start, end = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                boxes.append((layer, tapered, (x0 - width // 2, start, x0 + width - width // 2, end)))
    return boxes


# A touched net's wire beside a rule net's wire, along a common run on one
# layer, must keep the rule's spacing. The router of the held copy sees no
# rule, so this is checked on the final design.
def check_spacing(arguments):
    with open(arguments.design) as source:
        lines = source.readlines()
    touched = read_names(arguments.touched)
    units = design_units(lines)
    widths, _ = layer_rules(arguments.tech_lef, units)
    rules = nondefault_rules(lines)

    start, end = section(lines, "NETS")
    new_wires = []
    rule_wires = []
    for name, entry in entries_of(lines[start + 1:end]):
        rule = net_rule(entry)
        if name not in touched and rule is None:
            continue
        text = " ".join(line.strip() for line in entry).rstrip(";").rstrip()
        match = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", text)
        if not match:
            continue
        wiring = text[match.end():]
        if name in touched:
            new_wires.extend((name, layer, box) for layer, _, box in wire_boxes(wiring, widths, {}))
        else:
            layers = rules.get(rule, {})
            rule_widths = {layer: width for layer, (width, _) in layers.items()}
            rule_wires.extend((name, layer, box, layers[layer][1])
                              for layer, tapered, box in wire_boxes(wiring, widths, rule_widths)
                              if not tapered and layer in layers)

    # A design read without either side would pass unseen
    if not new_wires or not rule_wires:
        print(f"b0_hold: FAIL {len(new_wires)} touched and {len(rule_wires)} rule wires read")
        return 1

    faults = {}
    for name, layer, box in new_wires:
        for rule_name, rule_layer, rule_box, spacing in rule_wires:
            if layer != rule_layer:
                continue
            run_x = min(box[2], rule_box[2]) - max(box[0], rule_box[0])
            run_y = min(box[3], rule_box[3]) - max(box[1], rule_box[1])
            if run_x > 0 and run_y > 0:
                gap, run = min(-run_x, -run_y), max(run_x, run_y)
            elif run_x > 0:
                gap, run = -run_y, run_x
            elif run_y > 0:
                gap, run = -run_x, run_y
            else:
                continue
            if gap < spacing:
                key = (name, rule_name, layer)
                closest, length, _ = faults.get(key, (gap, 0, spacing))
                faults[key] = (min(closest, gap), length + run, spacing)

    for (name, rule_name, layer), (gap, run, spacing) in sorted(faults.items()):
        print(f"b0_hold: FAIL {name} runs {run / units:.3f} um beside {rule_name} on {layer}, "
              f"{gap} apart where its rule asks {spacing}")
    if faults:
        return 1
    print(f"b0_hold: PASS, {len({wire[0] for wire in new_wires})} touched nets keep the spacing of "
          f"{len({wire[0] for wire in rule_wires})} rule nets")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["rounds", "held", "unwired", "splice", "spacing"])
    parser.add_argument("--design", required=True, help="connected design (DEF)")
    parser.add_argument("--touched", required=True, help="touched nets")
    parser.add_argument("--tech-lef", help="technology LEF, for the layer widths (held, spacing)")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="macro LEFs, for their sizes (held)")
    parser.add_argument("--reach", type=float, default=3.0, help="um kept around each touched net (held)")
    parser.add_argument("--count", type=int, default=4, help="rounds (rounds)")
    parser.add_argument("--routed", help="routed held copy (DEF) (splice)")
    parser.add_argument("--out", help="written design or folder (all but spacing)")
    arguments = parser.parse_args()
    if arguments.out is None and arguments.mode != "spacing":
        parser.error(f"{arguments.mode} needs --out")
    if arguments.mode == "rounds":
        return make_rounds(arguments)
    if arguments.mode == "held":
        return make_held(arguments)
    if arguments.mode == "unwired":
        return make_unwired(arguments)
    if arguments.mode == "spacing":
        return check_spacing(arguments)
    return splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
