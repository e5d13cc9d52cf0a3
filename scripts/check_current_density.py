#!/usr/bin/env python3
# ============================================================================
# check_current_density.py : supply grid currents against the kit limits
# ============================================================================

import re
from collections import defaultdict

from check_lines import InputError

BOLTZMANN_EV = 8.617333e-5


# ============================================================================
# Kit figures
# ============================================================================
# SG13G2 Process Specification, section 2.15 (Maximum Current Densities) and
# appendix A.v: averages for less than 0.01% failures in 11 years at 105 C.
# Narrow wires have a fixed current up to the width given, wider wires a
# density.
KIT_REFERENCE_YEARS = 11.0
KIT_REFERENCE_CELSIUS = 105.0
KIT_NARROW_MA = {
    "Metal1": (0.36, 0.36),
    "Metal2": (0.30, 0.6),
    "Metal3": (0.30, 0.6),
    "Metal4": (0.30, 0.6),
    "Metal5": (0.30, 0.6),
}
KIT_DENSITY_MA_PER_UM = {
    "Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
    "TopMetal1": 15.0, "TopMetal2": 16.0,
}
KIT_CUT_MA = {
    "Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4,
    "TopVia1": 1.4, "TopVia2": 10.0,
}


def black_factor(years, celsius, exponent, activation_ev):
    """Scale of a current limit that keeps the kit's failure fraction for
    another lifetime and temperature, from Black's equation."""
    hot = celsius + 273.15
    reference = KIT_REFERENCE_CELSIUS + 273.15
    time_part = (KIT_REFERENCE_YEARS / years) ** (1.0 / exponent)
    heat_part = pow(2.718281828459045, activation_ev / (exponent * BOLTZMANN_EV) * (1.0 / hot - 1.0 / reference))
    return time_part * heat_part


# ============================================================================
# Technology and macro LEF
# ============================================================================
class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.width = {}
        self.lef_density = {}
        self.sheet = {}

    def lowest_metal(self):
        return [layer for layer in self.order if self.kind[layer] == "ROUTING"][0]

    def cut_between(self, lower, upper):
        a, b = self.order.index(lower), self.order.index(upper)
        if abs(a - b) != 2 or self.kind[self.order[(a + b) // 2]] != "CUT":
            raise InputError(f"no cut layer between {lower} and {upper}")
        return self.order[(a + b) // 2]

    def wire_limit_ma(self, layer, width):
        """Lower of the LEF's and the process specification's figure."""
        if layer not in self.lef_density:
            raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        if layer not in KIT_DENSITY_MA_PER_UM:
            raise InputError(f"no kit current figure for {layer}")
        lef = self.lef_density[layer] * width
        narrow = KIT_NARROW_MA.get(layer)
        if narrow and width <= narrow[0] + 1e-9:
            kit = narrow[1]
        else:
            kit = KIT_DENSITY_MA_PER_UM[layer] * width
        return min(lef, kit)

    def cut_limit_ma(self, layer, cuts):
        if layer not in self.lef_density:
            raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        if layer not in KIT_CUT_MA:
            raise InputError(f"no kit current figure for {layer}")
        return min(self.lef_density[layer], KIT_CUT_MA[layer]) * cuts


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_technology(path):
    text = read_text(path)
    technology = Technology()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        technology.order.append(name)
        technology.kind[name] = kind.group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            technology.width[name] = float(width.group(1))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if density:
            technology.lef_density[name] = float(density.group(1))
        elif re.search(r"DCCURRENTDENSITY", body):
            raise InputError(f"{path}: unparsed DCCURRENTDENSITY of {name}")
        sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;", body, re.M)
        if sheet:
            technology.sheet[name] = float(sheet.group(1))
    if not technology.lef_density:
        raise InputError(f"{path}: no DCCURRENTDENSITY")
    return technology


def read_macros(paths):
    """{macro: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} of supply pins."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    continue
                shapes = []
                layer = None
                for statement in pin_body.split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif "RECT" in words:
                        values = [float(word) for word in words[words.index("RECT") + 1:] if word != "MASK"][-4:]
                        shapes.append((layer, *values))
                    elif "POLYGON" in words:
                        raise InputError(f"{path}: polygon in supply pin {name}/{pin_name}")
                pins[pin_name] = shapes
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(orientation, width, height, x, y):
    """A point of a master in the placed, lower-left aligned frame."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "E":
        return y, width - x
    if orientation == "W":
        return height - y, x
    if orientation == "FE":
        return y, x
    if orientation == "FW":
        return height - y, width - x
    raise InputError(f"unknown orientation {orientation}")


# ============================================================================
# DEF
# ============================================================================
def sections(text, name):
    match = re.search(rf"^{name}\b.*?;\s*\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


class Layout:
    """Supply wires, pin shapes and vias of named nets in micrometres."""

    def __init__(self, path, technology, macros, nets):
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS")
        self.path = path
        self.unit = float(units.group(1))
        self.technology = technology
        self.shapes = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_rules = self.read_vias(sections(text, "VIAS"))
        self.read_nets(sections(text, "SPECIALNETS"), nets)
        self.read_components(sections(text, "COMPONENTS"), macros)
        self.read_pins(sections(text, "PINS"))
        self.index()

    def read_vias(self, body):
        rules = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            fields = {}
            key = None
            for word in words[2:]:
                if word == "+":
                    key = None
                elif key is None:
                    key = word
                    fields[key] = []
                else:
                    fields[key].append(word)
            if "CUTSIZE" not in fields or "ROWCOL" not in fields:
                raise InputError(f"{self.path}: via {name} is not a generated via array")
            cut_x, cut_y = (float(value) / self.unit for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) / self.unit for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields["ROWCOL"])
            origin = [float(value) / self.unit for value in fields.get("ORIGIN", ["0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rules[name] = (fields["LAYERS"][1], rows * columns, width, height, origin)
        return rules

    def read_nets(self, body, nets):
        self.net_pins = {}
        self.found = set()
        for block in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
            name = block.split()[0]
            if name not in nets:
                continue
            self.found.add(name)
            head = block.split("+", 1)[0]
            self.net_pins[name] = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", head))
            wiring = block[len(head):]
            words = wiring.replace("(", " ( ").replace(")", " ) ").split()
            self.read_wiring(name, words)

    def read_wiring(self, net, words):
        index = 0
        layer = None
        width = 0.0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                self.path_shapes(net, layer, width, points)
                layer = words[index + 1]
                width = float(words[index + 2]) / self.unit
                points = []
                index += 3
                continue
            if word == "RECT" and index + 1 < len(words):
                values = [float(value) / self.unit for value in words[index + 2:index + 12] if value not in ("(", ")")][:4]
                self.add_shape(words[index + 1], net, *values)
                index += 10
                continue
            if word in ("SHAPE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / self.unit
                y = points[-1][1] if values[1] == "*" else float(values[1]) / self.unit
                points.append((x, y))
                index = close + 1
                continue
            if word in self.via_rules and layer is not None:
                self.add_via(word, net, *points[-1])
                index += 1
                continue
            if word in ("+", ";", "USE", "POWER", "GROUND"):
                index += 1
                continue
            if re.match(r"via|VIA", word):
                raise InputError(f"{self.path}: unknown via {word} on {net}")
            index += 1
        self.path_shapes(net, layer, width, points)

    def path_shapes(self, net, layer, width, points):
        if layer is None or width <= 0:
            return
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            self.add_shape(layer, net, min(x1, x2) - half, min(y1, y2) - half,
                           max(x1, x2) + half, max(y1, y2) + half)

    def add_shape(self, layer, net, x1, y1, x2, y2):
        self.shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), net))

    def add_via(self, name, net, x, y):
        cut, cuts, width, height, origin = self.via_rules[name]
        x += origin[0]
        y += origin[1]
        self.vias[cut].append((x - width / 2, y - height / 2, x + width / 2, y + height / 2, cuts, name, net))

    def read_components(self, body, macros):
        for statement in body.split(";"):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 3 or words[0] != "-" or words[2] not in macros:
                continue
            width, height, pins = macros[words[2]]
            if "PLACED" in words:
                at = words.index("PLACED")
            elif "FIXED" in words:
                at = words.index("FIXED")
            else:
                raise InputError(f"{self.path}: macro {words[1]} is not placed")
            x0 = float(words[at + 2]) / self.unit
            y0 = float(words[at + 3]) / self.unit
            orientation = words[at + 5]
            for pin, shapes in pins.items():
                nets = [net for net, names in self.net_pins.items() if pin in names]
                for net in nets:
                    for layer, x1, y1, x2, y2 in shapes:
                        a = place(orientation, width, height, x1, y1)
                        b = place(orientation, width, height, x2, y2)
                        self.add_shape(layer, net, x0 + a[0], y0 + a[1], x0 + b[0], y0 + b[1])

    def read_pins(self, body):
        for block in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            if not net or net.group(1) not in self.found:
                continue
            place_match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
            for layer, *values in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
                x1, y1, x2, y2 = (float(value) / self.unit for value in values)
                if place_match:
                    px, py = (float(value) / self.unit for value in place_match.groups()[:2])
                    if place_match.group(3) != "N":
                        raise InputError(f"{self.path}: supply pin of {net.group(1)} is turned")
                    x1, y1, x2, y2 = x1 + px, y1 + py, x2 + px, y2 + py
                self.add_shape(layer, net.group(1), x1, y1, x2, y2)

    # ------------------------------------------------------------------------
    # Lookup
    # ------------------------------------------------------------------------
    BUCKET = 20.0

    def index(self):
        self.buckets = defaultdict(list)
        for kind, table in (("wire", self.shapes), ("via", self.vias)):
            for layer, items in table.items():
                for item in items:
                    for i in range(int(item[0] // self.BUCKET), int(item[2] // self.BUCKET) + 1):
                        for j in range(int(item[1] // self.BUCKET), int(item[3] // self.BUCKET) + 1):
                            self.buckets[(kind, layer, i, j)].append(item)

    def near(self, kind, layer, x, y):
        return self.buckets.get((kind, layer, int(x // self.BUCKET), int(y // self.BUCKET)), [])

    def wire_width(self, net, layer, x1, y1, x2, y2, tolerance=0.002):
        """Width of the widest shape of the net that holds the whole segment."""
        best = None
        for item in self.near("wire", layer, (x1 + x2) / 2, (y1 + y2) / 2):
            if item[4] != net:
                continue
            if all(item[0] - tolerance <= x <= item[2] + tolerance and item[1] - tolerance <= y <= item[3] + tolerance
                   for x, y in ((x1, y1), (x2, y2))):
                if abs(y1 - y2) < 1e-6 and abs(x1 - x2) > 1e-6:
                    width = item[3] - item[1]
                elif abs(x1 - x2) < 1e-6 and abs(y1 - y2) > 1e-6:
                    width = item[2] - item[0]
                else:
                    width = min(item[2] - item[0], item[3] - item[1])
                best = width if best is None else max(best, width)
        return best

    def via_cuts(self, net, cut, points, reach=3.0):
        """Cuts of the via of the net nearest to the points. The solver puts
        a via's nodes on the grid's own nodes nearby, which can lie outside
        the cut array."""
        best = None
        for x, y in points:
            for item in self.near("via", cut, x, y):
                if item[6] != net:
                    continue
                dx = max(item[0] - x, 0.0, x - item[2])
                dy = max(item[1] - y, 0.0, y - item[3])
                distance = dx + dy
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, item[4], item[5])
        return (best[1], best[2]) if best else None


# ============================================================================
# Solve outputs
# ============================================================================
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


class Solve:
    """The figures file of one level's solve and the files that it names."""

    def __init__(self, path):
        self.path = path
        self.inputs = {}
        self.solved = {}
        self.blocks = {}
        self.feeds = {}
        self.supply = None
        self.unlisted = None
        complete = False
        for index, line in enumerate(read_text(path).splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            where = f"{path}:{index}"
            if complete or not words:
                raise InputError(f"{where}: unparsed line {line!r}")
            if words[0] in ("missing", "error"):
                raise InputError(f"{where}: the solve stopped: {line}")
            if words[0] == "end" and len(words) == 1:
                complete = True
            elif words[0] == "input" and len(words) == 3:
                self.inputs[words[1]] = words[2]
            elif words[0] == "block" and len(words) == 3:
                self.blocks[words[1]] = number(words[2], where)
            elif words[0] == "power" and len(words) == 3 and words[1] == "total":
                self.total = number(words[2], where)
            elif words[0] == "power" and len(words) == 3 and words[1] == "unlisted" and words[2].isdigit():
                self.unlisted = int(words[2])
            elif words[0] == "feed" and len(words) >= 3 and words[2].isdigit():
                self.feeds[words[1]] = (int(words[2]), words[3:])
            elif words[0] == "solved" and len(words) == 4:
                self.solved[words[1]] = (words[2], words[3])
            elif words[0] == "supply" and len(words) == 2:
                self.supply = number(words[1], where)
            else:
                raise InputError(f"{where}: unparsed line {line!r}")
        if not complete:
            raise InputError(f"{path}: the solve stopped before its end")
        if not self.solved or self.supply is None or self.unlisted is None:
            raise InputError(f"{path}: no solved net, supply or power count")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is no number")
    if value != value or value in (float("inf"), float("-inf")):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def read_segments(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].strip() != CURRENT_HEADER:
        raise InputError(f"{path}: unparsed header")
    segments = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 7:
            raise InputError(f"{path}:{index}: unparsed line {line!r}")
        where = f"{path}:{index}"
        segments.append((fields[0], number(fields[1], where), number(fields[2], where),
                         fields[3], number(fields[4], where), number(fields[5], where),
                         abs(number(fields[6], where))))
    if not segments:
        raise InputError(f"{path}: no segment")
    return segments


def worst_drop(path, net, supply, ground):
    lines = read_text(path).splitlines()
    if not lines or lines[0].strip() != VOLTAGE_HEADER:
        raise InputError(f"{path}: unparsed header")
    worst = None
    for index, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            raise InputError(f"{path}:{index}: unparsed line {line!r}")
        volts = number(fields[5], f"{path}:{index}")
        drop = volts if ground else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0])
    if worst is None:
        raise InputError(f"{path}: no pin voltage")
    return worst


# ============================================================================
# Judgement of one level
# ============================================================================
def segment_limit(net, segment, layout, technology, source):
    """Layer name, width or cut count and limit in mA before derating of one
    segment or via of a solve."""
    layer0, x0, y0, layer1, x1, y1, _ = segment
    where = f"({x0:.3f}, {y0:.3f})"
    if layer0 == layer1:
        width = layout.wire_width(net, layer0, x0, y0, x1, y1)
        layer = layer0
        if width is None and layer0 == technology.lowest_metal():
            # The solver joins each cell's own supply pin to the rail
            # below it. Such a stub is judged at the layer's minimum
            # width, since the cell views are not read.
            width = technology.width[layer0]
            layer = f"{layer0}:cell"
        if width is None:
            raise InputError(f"{source}: {net} segment on {layer0} {where} -> ({x1:.3f}, {y1:.3f}) "
                             f"lies on no shape of {layout.path}")
        return layer, width, technology.wire_limit_ma(layer0, width)
    layer = technology.cut_between(layer0, layer1)
    found = layout.via_cuts(net, layer, [(x1, y1), (x0, y0)])
    if found is None:
        raise InputError(f"{source}: {net} via {layer0}-{layer1} {where} matches no via of {layout.path}")
    return layer, found[0], technology.cut_limit_ma(layer, found[0])


def judge_level(name, solve, layout, technology, factor):
    """Rows of the worst segment of each net and layer, and the segments over
    their limits."""
    rows = {}
    over = []
    counted = 0
    for net, (current_path, _) in sorted(solve.solved.items()):
        if net not in layout.found:
            raise InputError(f"{layout.path}: no special net {net}")
        for segment in read_segments(current_path):
            layer, size, limit = segment_limit(net, segment, layout, technology, current_path)
            limit *= factor
            milliamperes = segment[6] * 1e3
            density = milliamperes / size
            where = f"({segment[1]:.3f}, {segment[2]:.3f})"
            counted += 1
            ratio = milliamperes / limit
            key = (net, layer)
            if key not in rows or ratio > rows[key][0]:
                rows[key] = (ratio, milliamperes, size, density, limit, where)
            if ratio > 1.0:
                over.append((ratio, name, net, layer, milliamperes, size, limit, where))
    return rows, over, counted


# ============================================================================
# Main
# ============================================================================
def main():
    import argparse
    import json
    import os
    import sys

    from check_lines import Report

    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro or block LEF")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SOLVE"),
                        help="level name, routed DEF and figures file of its solve")
    parser.add_argument("--years", type=float, required=True, help="lifetime")
    parser.add_argument("--celsius", type=float, required=True, help="wire temperature")
    parser.add_argument("--exponent", type=float, required=True, help="current exponent of Black's equation")
    parser.add_argument("--activation", type=float, required=True, help="activation energy, eV")
    parser.add_argument("--drop-limit", type=float, required=True, help="sum of the levels' drops per rail, %%")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("NAME", "DIR"),
                        help="sign-off run of a level, compared where the solve used its power file")
    parser.add_argument("--agreement", type=float, default=2.0, help="largest difference from sign-off, %%")
    parser.add_argument("--table", help="file for the table of worst segments")
    parser.add_argument("--shown", type=int, default=10)
    options = parser.parse_args()

    report = Report("current density")
    try:
        technology = read_technology(options.tech_lef)
        macros = read_macros(options.lef)
        factor = black_factor(options.years, options.celsius, options.exponent, options.activation)
        levels = []
        for name, def_path, solve_path in options.level:
            solve = Solve(solve_path)
            layout = Layout(def_path, technology, macros, set(solve.solved))
            levels.append((name, solve, layout))
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()

    report.note("derating", f"{factor:.3f} of the kit's figures for {options.years:g} years at {options.celsius:g} C "
                f"(n = {options.exponent:g}, Ea = {options.activation:g} eV)")

    table = [f"{'level':<14}{'net':<5}{'layer':<11}{'current_mA':>12}{'width_um/cuts':>15}"
             f"{'density':>11}{'limit_mA':>11}{'margin_%':>10}  place_um"]
    drops = defaultdict(list)
    for name, solve, layout in levels:
        try:
            rows, over, counted = judge_level(name, solve, layout, technology, factor)
        except InputError as error:
            report.item(f"{name} inputs", False, str(error))
            continue
        report.item(f"{name} power", solve.unlisted == 0,
                    f"{solve.total * 1e3:.3f} mW from {solve.inputs.get('power', 'the solve')}, {solve.unlisted} instances unlisted")
        for (net, layer), (ratio, current, size, density, limit, where) in sorted(
                rows.items(), key=lambda item: (item[0][0], technology.order.index(item[0][1].split(":")[0]), item[0][1])):
            cut = technology.kind[layer.split(":")[0]] == "CUT"
            unit = "mA/cut" if cut else "mA/um"
            sized = f"{size:d} cuts" if cut else f"{size:.2f} um"
            table.append(f"{name:<14}{net:<5}{layer:<11}{current:>12.5f}{sized:>15}{density:>11.5f}"
                         f"{limit:>11.4f}{(1 - ratio) * 100:>10.1f}  {where}")
            report.item(f"{name} {net} {layer}", ratio <= 1.0,
                        f"{current:.4f} mA over {sized} = {density:.4f} {unit}, limit {limit:.4f} mA, "
                        f"margin {(1 - ratio) * 100:.1f}% at {where}")
        if over:
            over.sort(reverse=True)
            for ratio, level, net, layer, current, size, limit, where in over[:options.shown]:
                print(f"OVER {level} {net} {layer} {current:.4f} mA, limit {limit:.4f} mA ({ratio * 100:.0f}%) at {where}")
        report.note(f"{name} segments", f"{counted} segments and vias, {len(over)} over their limits")

        for net, (_, voltage_path) in sorted(solve.solved.items()):
            ground = net.upper().startswith(("VSS", "GND"))
            try:
                drop, where = worst_drop(voltage_path, net, solve.supply, ground)
            except InputError as error:
                report.item(f"{name} {net} drop", False, str(error))
                continue
            percent = drop / solve.supply * 100
            drops[net].append((name, percent))
            report.note(f"{name} {net} drop", f"{drop * 1e3:.3f} mV ({percent:.4f}%) at {where}")

            for signoff_name, folder in options.signoff:
                if signoff_name != name:
                    continue
                power = os.path.join(folder, "power", "instances.tsv")
                if os.path.realpath(solve.inputs.get("power", "")) != os.path.realpath(power):
                    report.note(f"{name} {net} agreement", "not compared, the solve takes another power file")
                    continue
                try:
                    with open(os.path.join(folder, "report.json")) as stream:
                        items = json.load(stream)["checks"]["ir"]["items"]
                    text = [item["text"] for item in items if item["name"] == f"drop/{net}"][0]
                    theirs = float(text.split()[0])
                    their_peak = max(segment[6] for segment in read_segments(os.path.join(folder, "ir", f"{net}.current.csv")))
                    our_peak = max(segment[6] for segment in read_segments(solve.solved[net][0]))
                except (OSError, KeyError, IndexError, ValueError, InputError) as error:
                    report.item(f"{name} {net} agreement", False, f"sign-off figures unread: {error}")
                    continue
                drop_gap = abs(percent - theirs) / max(theirs, 1e-12) * 100
                peak_gap = abs(our_peak - their_peak) / max(their_peak, 1e-18) * 100
                report.item(f"{name} {net} agreement", max(drop_gap, peak_gap) <= options.agreement,
                            f"drop {percent:.4f}% against {theirs:.4f}%, largest current {our_peak * 1e3:.4f} "
                            f"against {their_peak * 1e3:.4f} mA")

    for net, parts in sorted(drops.items()):
        total = sum(percent for _, percent in parts)
        text = " + ".join(f"{percent:.4f}% ({name})" for name, percent in parts)
        report.item(f"drop {net}", total <= options.drop_limit, f"{text} = {total:.4f}% (at most {options.drop_limit:g}%)")

    if options.table:
        with open(options.table, "w") as stream:
            stream.write("\n".join(table) + "\n")
    return report.finish()


if __name__ == "__main__":
    raise SystemExit(main())
