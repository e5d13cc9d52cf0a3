#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys


class InputError(Exception):
    pass


def read_text(path, kind):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{kind} {path}: {error.strerror}")


# ============================================================================
# Settings
# ============================================================================

def tcl_words(text):
    """Split one Tcl list into words, keeping braced words whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise InputError(f"unbalanced braces in {text!r}")
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise InputError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(paths):
    settings = {}
    for path in paths:
        lines = read_text(path, "settings").splitlines()
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(.+?)", text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {text}")
            value = match.group(2)
            if value.startswith("{"):
                if not value.endswith("}"):
                    raise InputError(f"{path}:{number}: unparsed value: {value}")
                settings[match.group(1)] = tcl_words(value[1:-1])
            elif " " in value:
                raise InputError(f"{path}:{number}: unparsed value: {value}")
            else:
                settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"setting {name} is missing")
    try:
        return kind(settings[name])
    except (TypeError, ValueError):
        raise InputError(f"setting {name} is not a {kind.__name__}: {settings[name]}")


def glob_match(name, patterns):
    """Tcl 'string match' on escaped netlist names, with \\[ as a literal bracket."""
    for pattern in patterns:
        parts = re.split(r"(\\.|\*|\?)", pattern)
        regex = ""
        for part in parts:
            if part == "*":
                regex += ".*"
            elif part == "?":
                regex += "."
            elif part.startswith("\\") and len(part) == 2:
                regex += re.escape(part[1])
            else:
                regex += re.escape(part)
        if re.fullmatch(regex, name.replace("\\", "")):
            return True
    return False


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        lines = read_text(path, "LEF").splitlines()
        master = None
        pin = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "", "use": "SIGNAL", "layers": set()}
            elif pin and words[0] == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                master.pins[pin]["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    for master in masters.values():
        if master.width <= 0 or master.height <= 0:
            raise InputError(f"LEF macro {master.name} has no size")
    return masters, sites


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.units = 0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.row_sites = 0


def def_statements(tokens, start, end_keyword):
    """Items of a section: each '-' item up to its ';', until END keyword."""
    items = []
    index = start
    while True:
        if index >= len(tokens):
            raise InputError(f"section {end_keyword} has no END")
        if tokens[index] == "END":
            if index + 1 >= len(tokens) or tokens[index + 1] != end_keyword:
                raise InputError(f"unexpected END in section {end_keyword}")
            return items, index + 2
        if tokens[index] != "-":
            raise InputError(f"unparsed item in {end_keyword}: {' '.join(tokens[index:index + 8])}")
        stop = tokens.index(";", index)
        items.append(tokens[index + 1:stop])
        index = stop + 1


def parse_component(words, design):
    name, master = words[0], words[1]
    status, x, y, orient = "UNPLACED", None, None, "N"
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise InputError(f"unparsed placement of component {name}")
            status = words[index + 1]
            x, y = int(words[index + 3]), int(words[index + 4])
            orient = words[index + 6]
            index += 7
        elif words[index] == "+" and words[index + 1] == "UNPLACED":
            index += 2
        elif words[index] == "+" and words[index + 1] in ("SOURCE", "WEIGHT"):
            index += 3
        elif words[index] == "+" and words[index + 1] == "HALO":
            index += 6
        else:
            raise InputError(f"unparsed component {name}: {' '.join(words[index:index + 6])}")
    design.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def parse_pin(words, design):
    name = words[0]
    pin = {"net": None, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"unparsed pin {name}: {' '.join(words[index:index + 6])}")
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            port = {"layers": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif key == "LAYER":
            if port is None:
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
            rect = words[index + 3:index + 11]
            if len(rect) < 8 or rect[0] != "(" or rect[3] != ")" or rect[4] != "(" or rect[7] != ")":
                raise InputError(f"unparsed layer of pin {name}")
            port["layers"].append((words[index + 2], int(rect[1]), int(rect[2]), int(rect[5]), int(rect[6])))
            index += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise InputError(f"unparsed pin {name}: {' '.join(words[index:index + 6])}")
    design.pins[name] = pin


def parse_net(words, design):
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        stop = words.index(")", index)
        if stop - index != 3:
            raise InputError(f"unparsed connection of net {name}")
        connections.append((words[index + 1], words[index + 2]))
        index = stop + 1
    design.nets[name] = connections


SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS",
                    "GROUPS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS",
              "GCELLGRID", "HISTORY"}


def read_def(path):
    text = read_text(path, "DEF")
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    tokens = " ".join(lines).split()
    design = Design()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == ["DESIGN"]:
            break
        if word in STATEMENTS:
            index = tokens.index(";", index) + 1
        elif word == "ROW":
            words = tokens[index:tokens.index(";", index)]
            if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
                raise InputError(f"{path}: unparsed row: {' '.join(words)}")
            design.row_sites += int(words[7]) * int(words[9])
            index += len(words) + 1
        elif word == "UNITS":
            design.units = int(tokens[index + 3])
            index = tokens.index(";", index) + 1
        elif word == "DIEAREA":
            numbers = [int(token) for token in tokens[index + 1:tokens.index(";", index)] if token not in "()"]
            if len(numbers) != 4:
                raise InputError("DIEAREA is not a rectangle")
            design.die = numbers
            index = tokens.index(";", index) + 1
        elif word in SKIPPED_SECTIONS:
            index = tokens.index(";", index) + 1
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            index += 2
        elif word in ("COMPONENTS", "PINS", "NETS"):
            items, index = def_statements(tokens, tokens.index(";", index) + 1, word)
            parser = {"COMPONENTS": parse_component, "PINS": parse_pin, "NETS": parse_net}[word]
            for item in items:
                parser(item, design)
        else:
            raise InputError(f"{path}: unparsed statement: {' '.join(tokens[index:index + 8])}")
    else:
        raise InputError(f"{path}: no END DESIGN")
    if not design.units or not design.die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


# ============================================================================
# Geometry
# ============================================================================

ORIENT_SWAP = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def box(design, name, masters):
    component = design.components[name]
    master = masters[component["master"]]
    width, height = master.width, master.height
    if ORIENT_SWAP[component["orient"]]:
        width, height = height, width
    x = component["x"] / design.units
    y = component["y"] / design.units
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design, settings):
    """Die less the margin, snapped as the floorplan snaps it."""
    die = [value / design.units for value in design.die]
    margin = setting(settings, "core_margin", float)
    site_width, row_height = settings["site_size"]
    margin_x = -(-round(margin * 1000) // round(site_width * 1000)) * site_width
    margin_y = -(-round(margin * 1000) // round(row_height * 1000)) * row_height
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, failures, summary):
        if failures:
            self.failed += 1
            print(f"FAIL {name:<14} {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        else:
            print(f"PASS {name:<14} {summary}")


def cell_area(design, masters, blocks):
    total = 0.0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for {component['master']}")
        if (master.kind == "BLOCK") == blocks:
            total += master.width * master.height
    return total


def check_utilization(report, design, floorplan, masters, settings):
    failures = []
    ceiling = setting(settings, "placed_utilization_max", float)
    if setting(settings, "level") == "top":
        site_width, row_height = settings["site_size"]
        rows = design.row_sites * site_width * row_height
        if rows <= 0:
            raise InputError("the DEF has no rows")
        placed = cell_area(design, masters, False) / rows
        if placed > ceiling:
            failures.append(f"cells fill {placed:.1%} of the rows, over {ceiling:.0%}")
        report.line("utilization", failures, f"cells fill {placed:.1%} of the rows in the strips (at most {ceiling:.0%})")
        return

    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if floorplan is None:
        raise InputError("the floorplan DEF is needed for the starting utilization")
    start = (cell_area(floorplan, masters, True) + cell_area(floorplan, masters, False)) / core_area
    target = setting(settings, "utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    if abs(start - target) > tolerance:
        failures.append(f"floorplan utilization {start:.2%}, target {target:.0%} +/- {tolerance:.0%}")
    placed = (cell_area(design, masters, True) + cell_area(design, masters, False)) / core_area
    if placed > ceiling:
        failures.append(f"placed utilization {placed:.1%} over {ceiling:.0%}")
    report.line("utilization", failures,
                f"floorplan {start:.2%} (target {target:.0%} +/- {tolerance:.0%}), placed {placed:.1%} "
                f"(at most {ceiling:.0%})")


def check_aspect(report, design, settings):
    core = core_box(design, settings)
    width = core[2] - core[0]
    height = core[3] - core[1]
    target = setting(settings, "core_aspect", float)
    low = setting(settings, "core_aspect_min", float)
    high = setting(settings, "core_aspect_max", float)
    failures = []
    aspect = width / height
    if not low <= aspect <= high:
        failures.append(f"core {width:.2f} x {height:.2f} um is {aspect:.2f}:1, outside {low:g} to {high:g}")
    if width <= height:
        failures.append(f"core {width:.2f} x {height:.2f} um is not wider than tall")
    if not low <= target <= high:
        failures.append(f"target aspect {target:g} lies outside {low:g} to {high:g}")
    report.line("aspect", failures,
                f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (target {target:g}, {low:g} to {high:g})")


def macros_of(design, masters):
    return [name for name, component in design.components.items()
            if masters[component["master"]].kind == "BLOCK"]


ROW_ORIENTATIONS = {"R0": "N", "MX": "FS"}


def middle_macro(design, masters, settings):
    patterns = setting(settings, "middle_macros", list)
    found = [name for name in macros_of(design, masters) if glob_match(name, patterns[:1])]
    return found[0] if len(found) == 1 else None


def check_macro_rows(report, design, masters, settings):
    core = core_box(design, settings)
    halo = setting(settings, "macro_halo", float)
    row_height = settings["site_size"][1]
    track_pitch = setting(settings, "track_pitch_x", float)
    middle_orientation = setting(settings, "middle_orientation")
    if middle_orientation not in ROW_ORIENTATIONS:
        raise InputError(f"middle_orientation {middle_orientation} is neither R0 nor MX")
    rows = [("north", setting(settings, "north_macros", list), "N"),
            ("middle", setting(settings, "middle_macros", list), ROW_ORIENTATIONS[middle_orientation]),
            ("south", setting(settings, "south_macros", list), "FS")]

    # Grids in database units
    origin_x = round(core[0] * design.units)
    origin_y = round(core[1] * design.units)
    row_step = round(row_height * design.units)
    track_step = round(track_pitch * design.units)

    failures = []
    macros = macros_of(design, masters)
    entries = {name: 0 for name in macros}
    for row, patterns, orient in rows:
        boxes = []
        for pattern in patterns:
            found = [name for name in macros if glob_match(name, [pattern])]
            for name in found:
                entries[name] += 1
            if len(found) != 1:
                failures.append(f"{row} row entry {pattern} matches {len(found)} macros")
                continue
            name = found[0]
            component = design.components[name]
            if component["status"] not in ("FIXED", "FIRM", "PLACED"):
                failures.append(f"{name} is not placed")
                continue
            if component["orient"] != orient:
                failures.append(f"{name} in the {row} row is {component['orient']}, not {orient}")
            if (component["y"] - origin_y) % row_step:
                failures.append(f"{name} at y {component['y'] / design.units:.3f} um is off the row grid")
            if (component["x"] - origin_x) % track_step:
                failures.append(f"{name} at x {component['x'] / design.units:.3f} um is off the Metal2 tracks")
            boxes.append((name, box(design, name, masters)))
        if not boxes:
            continue

        # West and east ends, and the gaps between
        first, west = boxes[0]
        if abs(west[0] - core[0]) > 0.001:
            failures.append(f"{first}, first in the {row} row, is {west[0] - core[0]:.2f} um off the west core edge")
        last, east = boxes[-1]
        if len(boxes) > 1 and abs(east[2] - core[2]) > 0.001:
            failures.append(f"{last}, last in the {row} row, is {core[2] - east[2]:.2f} um off the east core edge")
        for (left, a), (right, b) in zip(boxes, boxes[1:]):
            if b[0] - a[2] < 2 * halo - 0.001:
                failures.append(f"{left} and {right} are {b[0] - a[2]:.2f} um apart, under two halos")

        # Height of the row in the core
        for name, outline in boxes:
            if row == "north":
                gap = core[3] - outline[3]
                if not -0.001 < gap < row_height - 0.001:
                    failures.append(f"{name} ends {gap:.2f} um below the north core edge, not within one row")
            elif row == "south":
                if abs(outline[1] - core[1]) > 0.001:
                    failures.append(f"{name} is {outline[1] - core[1]:.2f} um off the south core edge")
            else:
                offset = (outline[1] + outline[3]) / 2 - (core[1] + core[3]) / 2
                if abs(offset) > row_height + 0.001:
                    failures.append(f"{name} is {offset:.2f} um off the middle of the core, over one row")

    for name, count in entries.items():
        if count != 1:
            failures.append(f"macro {name} is in {count} rows, not one")
    report.line("macro_rows", failures,
                f"{len(macros)} macros on the row and track grids, north row N at the north edge, middle row "
                f"{ROW_ORIENTATIONS[middle_orientation]} centred, south row FS at the south edge, rows flush west and east")


def check_keepouts(report, design, masters, settings):
    halo = setting(settings, "macro_halo", float)
    macros = macros_of(design, masters)
    zones = []
    for name in macros:
        outline = box(design, name, masters)
        zones.append((name, (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)))
    failures = []
    unplaced = 0
    for name, component in design.components.items():
        if name in macros:
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        outline = box(design, name, masters)
        for macro, zone in zones:
            if overlap(outline, zone):
                failures.append(f"{name} lies inside the keep-out of {macro}")
    if unplaced:
        failures.append(f"{unplaced} cells are not placed")
    report.line("keepouts", failures, f"no cell within {halo:g} um of {len(zones)} macros")


ORIENT_TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_rects(pin):
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        if orient not in ORIENT_TRANSFORMS:
            raise InputError(f"unknown pin orientation {orient}")
        for layer, x0, y0, x1, y1 in port["layers"]:
            corners = [ORIENT_TRANSFORMS[orient](a, b) for a, b in ((x0, y0), (x1, y1))]
            rects.append((x + min(corner[0] for corner in corners), y + min(corner[1] for corner in corners),
                          x + max(corner[0] for corner in corners), y + max(corner[1] for corner in corners)))
    return rects


def pin_side(design, pin):
    die = design.die
    sides = set()
    for left, bottom, right, top in pin_rects(pin):
        if left <= die[0]:
            sides.add("west")
        elif right >= die[2]:
            sides.add("east")
        elif bottom <= die[1]:
            sides.add("south")
        elif top >= die[3]:
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def pin_layers(pin):
    return {layer for port in pin["ports"] for layer, *rest in port["layers"]}


def check_pins(report, design, masters, settings):
    west_outputs = settings.get("west_outputs", [])
    clock = setting(settings, "clock_port")
    failures = []

    # Halo lines of the middle macro, which only the clock pin may face
    facing = None
    if setting(settings, "level") == "partition":
        halo = setting(settings, "macro_halo", float)
        middle = middle_macro(design, masters, settings)
        if middle is None:
            failures.append("no single middle macro for the pins to keep clear of")
        else:
            outline = box(design, middle, masters)
            facing = (outline[1], outline[3])
            lines = [round((outline[1] - halo) * design.units), round((outline[3] + halo) * design.units)]

    counts = {"west": 0, "east": 0}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = pin_side(design, pin)
        if pin["direction"] == "INPUT" or glob_match(name, west_outputs):
            wanted = "west"
        else:
            wanted = "east"
        if sides != {wanted}:
            failures.append(f"{pin['direction'].lower()} {name} is on the {' and '.join(sorted(sides)) or 'no'} edge, not {wanted}")
            continue
        counts[wanted] += 1
        if facing and wanted == "west" and name != clock:
            if any(bottom < lines[1] and top > lines[0] for left, bottom, right, top in pin_rects(pin)):
                failures.append(f"{pin['direction'].lower()} {name} faces the middle macro {middle}")

    if clock not in design.pins:
        failures.append(f"no clock pin {clock}")
    else:
        port = design.pins[clock]["ports"][0]
        clock_y = port["place"][1] / design.units
        middle_y = (design.die[1] + design.die[3]) / 2 / design.units
        distance = abs(clock_y - middle_y)
        if distance > setting(settings, "clock_pin_tolerance", float):
            failures.append(f"{clock} is {distance:.1f} um from the middle of the west edge")
        if facing and not facing[0] < clock_y < facing[1]:
            failures.append(f"{clock} at {clock_y:.2f} um does not face the middle macro {middle}")

    summary = f"{counts['west']} on the west edge, {counts['east']} on the east, {clock} mid-west"
    if facing:
        summary += f" facing {middle}, no other west pin between its halo lines"
    report.line("pin_sides", failures, summary)


METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def check_layers(report, design, settings):
    failures = []
    low = setting(settings, "signal_layer_min")
    high = setting(settings, "signal_layer_max")
    for layer in (low, high):
        if layer not in METALS:
            raise InputError(f"unknown layer {layer}")
    if METALS.index(high) > METALS.index("Metal5") or METALS.index(low) > METALS.index(high):
        failures.append(f"signal layers {low} to {high} leave Metal1 to Metal5")
    for adjusted in settings.get("layer_adjustments", [])[::2]:
        if adjusted not in METALS[:5]:
            failures.append(f"routing adjustment on {adjusted}, outside Metal1 to Metal5")
    supply = setting(settings, "supply_pin_layer")
    supply_pins = 0
    for name, pin in design.pins.items():
        layers = pin_layers(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins += 1
            if layers != {supply}:
                failures.append(f"supply pin {name} is on {', '.join(sorted(layers))}, not {supply} alone")
        else:
            outside = [layer for layer in layers if layer not in METALS[:5]]
            if outside:
                failures.append(f"signal pin {name} is on {', '.join(outside)}")
    if supply_pins < 2:
        failures.append(f"{supply_pins} supply pins, wanted VDD and VSS")
    report.line("layers", failures, f"signals {low} to {high}, supply pins on {supply}")


# ============================================================================
# Scan
# ============================================================================

PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")


def check_scan(report, design, masters, settings):
    failures = []
    scan_patterns = setting(settings, "scan_flop_patterns", list)
    plain_patterns = setting(settings, "plain_flop_patterns", list)
    banned = setting(settings, "banned_cells", list)
    gate = setting(settings, "scan_clock_gate")
    limit = setting(settings, "chain_length_max", int)
    synchronizers = setting(settings, "synchronizer_stages", list)
    chains_wanted = sum(int(count) for count in setting(settings, "scan_chains", list)[1::2])

    flops = set()
    for name, component in design.components.items():
        master = component["master"]
        if master in banned:
            failures.append(f"{name} is a {master}")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in plain_patterns):
            failures.append(f"{name} is a {master} without scan")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in scan_patterns):
            flops.add(name)

    # Sinks of every net, and the net on each pin
    sinks = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            sinks.setdefault(net, []).append((instance, pin))

    def pass_output(instance):
        for pin in ("X", "Y"):
            if (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    def scan_sinks(net, depth=0):
        found = []
        if depth > 32:
            return found
        for instance, pin in sinks.get(net, []):
            if instance == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                found.append(("PIN", pin))
            elif instance in flops and pin == "SCD":
                found.append((instance, pin))
            elif instance != "PIN" and pin == "A" and PASS_CELLS.match(design.components[instance]["master"]):
                output = pass_output(instance)
                if output:
                    found.extend(scan_sinks(output, depth + 1))
        return found

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                drivers[net] = (instance, pin)

    def clock_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = design.components[instance]["master"]
            if master == gate:
                net = pin_net.get((instance, "CLK"))
            elif PASS_CELLS.match(master):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    # Trace each chain from its scan input
    stitched = set()
    lengths = []
    chain_clocks = {}
    inputs = sorted((name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(name[8:-1]))
    for port in inputs:
        net = design.pins[port]["net"]
        chain = []
        while net is not None:
            found = scan_sinks(net)
            if not found:
                if chain:
                    failures.append(f"chain from {port} stops after {chain[-1]}")
                break
            if len(found) > 1:
                failures.append(f"chain from {port} branches at net {net}")
                break
            instance, pin = found[0]
            if instance == "PIN":
                if not chain:
                    failures.append(f"{port} runs straight to {pin}")
                elif glob_match(chain[-1], synchronizers):
                    failures.append(f"chain from {port} ends on synchronizer stage {chain[-1]}")
                lengths.append(len(chain))
                clocks = {clock_root(pin_net.get((flop, "CLK"))) for flop in chain}
                if len(clocks) != 1 or None in clocks:
                    failures.append(f"chain from {port} spans clocks {sorted(str(clock) for clock in clocks)}")
                else:
                    clock = clocks.pop()
                    chain_clocks[clock] = chain_clocks.get(clock, 0) + 1
                break
            if instance in stitched:
                failures.append(f"{instance} sits in two chains")
                break
            stitched.add(instance)
            chain.append(instance)
            net = pin_net.get((instance, "Q"))

    if len(lengths) != chains_wanted:
        failures.append(f"{len(lengths)} chains end on scan outputs, wanted {chains_wanted}")
    wanted = setting(settings, "scan_chains", list)
    for clock, count in zip(wanted[::2], wanted[1::2]):
        if chain_clocks.get(clock, 0) != int(count):
            failures.append(f"{chain_clocks.get(clock, 0)} chains shift on {clock}, wanted {count}")
    for length in lengths:
        if length > limit:
            failures.append(f"a chain holds {length} flops, over {limit}")
    loose = flops - stitched
    if loose:
        failures.append(f"{len(loose)} scan flops are in no chain, such as {sorted(loose)[0]}")

    # Clock gates hold their test enable on scan_en
    for name, component in design.components.items():
        if component["master"] != gate:
            continue
        net = pin_net.get((name, "SCE"))
        inversions = 0
        for _ in range(64):
            ports = [pin for instance, pin in design.nets.get(net, []) if instance == "PIN"]
            if ports:
                break
            drivers = [(instance, pin) for instance, pin in design.nets.get(net, [])
                       if instance != "PIN" and pin in ("X", "Y")
                       and PASS_CELLS.match(design.components[instance]["master"])]
            if len(drivers) != 1:
                break
            instance = drivers[0][0]
            inversions += design.components[instance]["master"].startswith("sg13g2_inv")
            net = pin_net.get((instance, "A"))
        if ports != ["scan_en"] or inversions % 2:
            failures.append(f"clock gate {name} has its test enable off scan_en")

    sizes = ", ".join(str(length) for length in lengths)
    domains = ", ".join(f"{count} on {clock}" for clock, count in sorted(chain_clocks.items()))
    report.line("scan", failures, f"{len(flops)} scan flops in {len(lengths)} chains of {sizes} ({domains}), "
                f"no {', '.join(banned)}")


def check_partitions(report, design, masters, settings):
    failures = []
    names = setting(settings, "partition_instances", list)
    channel = setting(settings, "channel_width", float)
    boxes = []
    for name in names:
        if name not in design.components:
            failures.append(f"no partition {name}")
            continue
        component = design.components[name]
        if component["orient"] != "N":
            failures.append(f"{name} is {component['orient']}, not N")
        boxes.append((name, box(design, name, masters)))
    gaps = []
    for (lower, a), (upper, b) in zip(boxes, boxes[1:]):
        gaps.append(b[1] - a[3])
        if abs(b[1] - a[3] - channel) > 0.5:
            failures.append(f"channel between {lower} and {upper} is {b[1] - a[3]:.2f} um, not {channel:g}")
        if abs(a[0] - b[0]) > 0.001:
            failures.append(f"{lower} and {upper} are not in one column")
    widths = ", ".join(f"{gap:.2f}" for gap in gaps)
    report.line("partitions", failures, f"{len(boxes)} unmirrored in a column, south to north, channels {widths} um")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings", action="append", default=[], required=True)
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(options.settings)
        masters, sites = read_lefs(options.lef)
        if setting(settings, "site") not in sites:
            raise InputError(f"no LEF holds site {settings['site']}")
        settings["site_size"] = sites[settings["site"]]
        design = read_def(options.placed)
        floorplan = read_def(options.floorplan_def) if options.floorplan_def else None
        level = setting(settings, "level")
        check_utilization(report, design, floorplan, masters, settings)
        if level == "partition":
            check_aspect(report, design, settings)
            check_macro_rows(report, design, masters, settings)
        else:
            check_partitions(report, design, masters, settings)
        check_keepouts(report, design, masters, settings)
        check_pins(report, design, masters, settings)
        check_layers(report, design, settings)
        check_scan(report, design, masters, settings)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {'input':<14} {error}")
        return 2

    print(f"floorplan check: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
