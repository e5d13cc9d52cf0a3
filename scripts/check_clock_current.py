#!/usr/bin/env python3
# ============================================================================
# check_clock_current.py : clock wire currents against the kit limits
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

from check_current_density import black_factor, read_technology, read_text, sections
from check_lines import InputError, Report, number

# Height of each layer's bottom over the substrate in um, from the layer and
# isolator thicknesses of the SG13G2 Process Specification, section 2.16
LAYER_HEIGHT_UM = {
    "Metal1": 0.64, "Metal2": 1.60, "Metal3": 2.63, "Metal4": 3.66, "Metal5": 4.69,
    "TopMetal1": 6.03, "TopMetal2": 10.83,
}

# Temperature coefficients of the sheet resistances, same document, section
# 2.13, in 1/K
SHEET_COEFFICIENT = {
    "Metal1": 3400e-6, "Metal2": 3500e-6, "Metal3": 3500e-6, "Metal4": 3500e-6, "Metal5": 3500e-6,
    "TopMetal1": 3700e-6, "TopMetal2": 3800e-6,
}

OXIDE_W_PER_M_K = 1.4


# ============================================================================
# Inputs
# ============================================================================
def read_vias(tech_path, def_text, unit):
    """{via: (cut layer, cuts, lower layer, upper layer)} from the LEF's
    fixed vias and the DEF's generated ones."""
    vias = {}
    text = read_text(tech_path)
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S | re.I):
        name, body = match.groups()
        layers = []
        counts = defaultdict(int)
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                layers.append(layer)
            elif "RECT" in words and layer:
                counts[layer] += 1
        if len(layers) == 3:
            vias[name] = (layers[1], counts[layers[1]], layers[0], layers[2])
    for statement in sections(def_text, "VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" not in words or "ROWCOL" not in words:
            raise InputError(f"via {words[1]} of the DEF is not a generated via array")
        at = words.index("LAYERS")
        rows, columns = (int(word) for word in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        vias[words[1]] = (words[at + 2], rows * columns, words[at + 1], words[at + 3])
    return vias


def read_rules(def_text, unit):
    rules = {}
    for block in re.split(r"^\s*-\s+", sections(def_text, "NONDEFAULTRULES"), flags=re.M)[1:]:
        name = block.split()[0]
        rules[name] = {layer: float(width) / unit
                       for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", block)}
    return rules


def read_clock_nets(path, technology, tech_path):
    """{net: (rule, wires, vias)}: wires as (layer, x1, y1, x2, y2, width),
    vias as (name, x, y), in um."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    unit = float(units.group(1))
    vias = read_vias(tech_path, text, unit)
    rules = read_rules(text, unit)
    nets = {}
    for block in re.split(r"^\s*-\s+", sections(text, "NETS"), flags=re.M)[1:]:
        if not re.search(r"\+\s*USE\s+CLOCK\b", block):
            continue
        name = block.split()[0]
        rule_match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", block)
        rule = rule_match.group(1) if rule_match else None
        if rule and rule not in rules:
            raise InputError(f"{path}: net {name} takes the unknown rule {rule}")
        widths = dict(technology.width)
        if rule:
            widths.update(rules[rule])
        wires = []
        placed = []
        start = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", block)
        words = block[start.start():].replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split() if start else []
        layer = None
        width = None
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                width = widths.get(layer)
                last = None
                index += 2
            elif word in ("TAPER",):
                width = technology.width.get(layer)
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if word == "TAPERRULE":
                    width = rules.get(words[index + 1], technology.width).get(layer, technology.width.get(layer))
                index += 2
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                last = None
                index = close + 1
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / unit
                y = last[1] if values[1] == "*" else float(values[1]) / unit
                if last is not None and (x, y) != last:
                    if width is None:
                        raise InputError(f"{path}: no width of {layer} for net {name}")
                    wires.append((layer, last[0], last[1], x, y, width))
                last = (x, y)
                index = close + 1
            elif word in vias:
                cut, cuts, lower, upper = vias[word]
                if last is None:
                    raise InputError(f"{path}: via {word} of net {name} has no place")
                placed.append((word, last[0], last[1]))
                layer = upper if layer == lower else lower
                width = widths.get(layer)
                index += 1
            elif word in ("+", ";", "USE", "CLOCK", "SHAPE", "SOURCE"):
                index += 1
            elif word in ("NONDEFAULTRULE",):
                index += 2
            elif re.match(r"^(SHIELD|SUBNET|WEIGHT|PROPERTY|FIXEDBUMP|FREQUENCY|ORIGINAL|PATTERN|ESTCAP)$", word):
                raise InputError(f"{path}: net {name} has unparsed wiring ({word})")
            else:
                raise InputError(f"{path}: net {name}: unparsed word {word!r}")
        nets[name] = (rule, wires, placed)
    if not nets:
        raise InputError(f"{path}: no clock net")
    return nets, vias


def read_total_caps(path):
    """{net: total capacitance in pF} from a SPEF's D_NET lines."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)", text, re.M)
    if not unit:
        raise InputError(f"{path}: no C_UNIT")
    scale = float(unit.group(1)) * (1e-3 if unit.group(2) == "FF" else 1.0)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", sections_map(text), re.M))
    caps = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        caps[plain(names.get(key, key))] = number(value, f"{path} D_NET {key}") * scale
    if not caps:
        raise InputError(f"{path}: no D_NET")
    return caps


def sections_map(text):
    match = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|D_NET)", text, re.M | re.S)
    return match.group(1) if match else ""


def plain(name):
    return name.replace("\\", "")


def read_pin_caps(paths):
    """{(cell, pin): capacitance in pF}, the largest of the pin's figures."""
    caps = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        unit = 1.0
        for line in read_text(path).splitlines():
            stripped = line.strip()
            load = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
            if load:
                unit = float(load.group(1)) * (1e-3 if load.group(2).lower() == "ff" else 1.0)
            group = re.match(r"(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if group and group.group(1) == "cell":
                cell = group.group(2)
            elif group and group.group(1) == "pin" and cell:
                pin = group.group(2)
                pin_depth = depth + 1
            value = re.match(r"(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)\s*;", stripped)
            if value and pin and depth == pin_depth:
                key = (cell, pin)
                caps[key] = max(caps.get(key, 0.0), float(value.group(2)) * unit)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth < pin_depth:
                pin = None
                pin_depth = None
    if not caps:
        raise InputError("no pin capacitance in the Liberty files")
    return caps


class ClockFigures:
    def __init__(self, path):
        self.periods = {}
        self.pins = defaultdict(list)
        self.drivers = {}
        complete = False
        for index, line in enumerate(read_text(path).splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            where = f"{path}:{index}"
            if complete or not words:
                raise InputError(f"{where}: unparsed line {line!r}")
            if words[0] in ("missing", "error"):
                raise InputError(f"{where}: the session stopped: {line}")
            if words[0] == "end" and len(words) == 1:
                complete = True
            elif words[0] == "input":
                continue
            elif words[0] == "clock" and len(words) == 3:
                self.periods[words[1]] = number(words[2], where)
            elif words[0] == "pin" and len(words) == 8:
                self.pins[plain(words[1])].append((words[2], words[3], words[4], number(words[5], where),
                                                   number(words[6], where), words[7]))
            elif words[0] == "port" and len(words) == 6:
                self.pins[plain(words[1])].append((words[2], None, None, number(words[3], where),
                                                   number(words[4], where), words[5]))
            elif words[0] == "driver" and len(words) >= 3:
                if words[2] == "none":
                    self.drivers[plain(words[1])] = None
                else:
                    self.drivers[plain(words[1])] = (words[2], number(words[3], where), words[4:])
            else:
                raise InputError(f"{where}: unparsed line {line!r}")
        if not complete:
            raise InputError(f"{path}: the session stopped before its end")
        if not self.periods or not self.drivers:
            raise InputError(f"{path}: no clock or clock net")


# ============================================================================
# Downstream capacitance of each wire and via
# ============================================================================
def key(layer, x, y):
    return (layer, round(x * 1000), round(y * 1000))


def net_segments(name, wires, placed, vias, pins, pin_caps, total_cap, unit_scale):
    """Each wire and via of one net with the capacitance beyond it, in pF."""
    nodes = defaultdict(set)
    for layer, x1, y1, x2, y2, _ in wires:
        nodes[layer].update({(x1, y1), (x2, y2)})
    for via, x, y in placed:
        _, _, lower, upper = vias[via]
        nodes[lower].add((x, y))
        nodes[upper].add((x, y))

    # Wires are split where another wire or a via meets them
    edges = []
    for layer, x1, y1, x2, y2, width in wires:
        inner = sorted(
            (point for point in nodes[layer]
             if min(x1, x2) - 1e-6 <= point[0] <= max(x1, x2) + 1e-6
             and min(y1, y2) - 1e-6 <= point[1] <= max(y1, y2) + 1e-6
             and (abs(x1 - x2) < 1e-6 or abs(y1 - y2) < 1e-6)),
            key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        for a, b in zip(inner, inner[1:]):
            edges.append(("wire", layer, width, key(layer, *a), key(layer, *b), abs(a[0] - b[0]) + abs(a[1] - b[1]), a))
    for via, x, y in placed:
        cut, cuts, lower, upper = vias[via]
        edges.append(("via", cut, cuts, key(lower, x, y), key(upper, x, y), 0.0, (x, y)))

    adjacent = defaultdict(list)
    for index, edge in enumerate(edges):
        adjacent[edge[3]].append(index)
        adjacent[edge[4]].append(index)
    if not adjacent:
        return None, "no routed wire"

    # Each pin joins the nearest node of its net
    everything = list(adjacent)
    driver = None
    loads = defaultdict(float)
    for inst, pin, master, x, y, io in pins:
        nearest = min(everything, key=lambda node: abs(node[1] / 1000 - x) + abs(node[2] / 1000 - y))
        distance = abs(nearest[1] / 1000 - x) + abs(nearest[2] / 1000 - y)
        if distance > 5.0:
            return None, f"pin {inst}/{pin or ''} lies {distance:.1f} um from the wires"
        driving = io == "OUTPUT" if pin is not None else io == "INPUT"
        if driving:
            driver = nearest
            continue
        cap = 0.0
        if pin is not None:
            if (master, pin) not in pin_caps:
                return None, f"no Liberty capacitance of {master}/{pin}"
            cap = pin_caps[(master, pin)]
        loads[nearest] += cap
    if driver is None:
        return None, "no driver"

    length = sum(edge[5] for edge in edges)
    per_um = total_cap / length if length > 0 else 0.0

    # Depth-first order from the driver, then sums from the leaves back
    parent_edge = {driver: None}
    order = [driver]
    stack = [driver]
    while stack:
        node = stack.pop()
        for index in adjacent[node]:
            edge = edges[index]
            other = edge[4] if edge[3] == node else edge[3]
            if other not in parent_edge:
                parent_edge[other] = index
                order.append(other)
                stack.append(other)
    unreached = [node for node in loads if node not in parent_edge]
    if unreached:
        return None, f"{len(unreached)} load pins not joined to the driver"

    down_cap = {node: loads.get(node, 0.0) for node in order}
    down_length = {node: 0.0 for node in order}
    results = []
    for node in reversed(order):
        index = parent_edge[node]
        if index is None:
            continue
        edge = edges[index]
        upstream = edge[4] if edge[3] == node else edge[3]
        beyond_length = down_length[node] + edge[5]
        capacitance = down_cap[node] + per_um * beyond_length
        results.append((edge, capacitance))
        down_cap[upstream] += down_cap[node]
        down_length[upstream] += beyond_length
    return results, None


# ============================================================================
# Limits
# ============================================================================
def rms_limit_ma(technology, layer, width, celsius, heating):
    """Current that warms a wire by the given rise over the oxide below it,
    with the heat spreading 0.88 of the height on each side."""
    if layer not in LAYER_HEIGHT_UM or layer not in technology.sheet:
        raise InputError(f"no height or sheet resistance for {layer}")
    height = LAYER_HEIGHT_UM[layer] * 1e-6
    sheet = technology.sheet[layer] * (1 + SHEET_COEFFICIENT[layer] * (celsius - 25.0))
    per_metre = sheet / (width * 1e-6)
    conductance = OXIDE_W_PER_M_K * (width * 1e-6 + 0.88 * height) / height
    return math.sqrt(heating * conductance / per_metre) * 1e3


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "VOLTS", "DEF", "SPEF", "FIGURES"))
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--years", type=float, required=True)
    parser.add_argument("--celsius", type=float, required=True)
    parser.add_argument("--exponent", type=float, required=True)
    parser.add_argument("--activation", type=float, required=True)
    parser.add_argument("--ac-factor", type=float, required=True, help="allowed rectified average over the DC figure")
    parser.add_argument("--heating", type=float, required=True, help="allowed self-heating of a wire, K")
    parser.add_argument("--trunk-rule", default="clock_trunk")
    parser.add_argument("--shown", type=int, default=10)
    options = parser.parse_args()

    report = Report("clock current")
    try:
        technology = read_technology(options.tech_lef)
        factor = black_factor(options.years, options.celsius, options.exponent, options.activation)
        libraries = defaultdict(list)
        for corner, path in options.liberty:
            libraries[corner].append(path)
        pin_caps = {corner: read_pin_caps(paths) for corner, paths in libraries.items()}
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()
    report.note("limits", f"average: {factor:.3f} of the kit's DC figures times {options.ac_factor:g}; "
                f"rms: {options.heating:g} K of self-heating at {options.celsius:g} C")

    everything = []
    layouts = {}
    for level, corner, volts, def_path, spef_path, figures_path in options.run:
        name = f"{level} {corner}"
        try:
            volts = number(volts, "--run")
            if corner not in pin_caps:
                raise InputError(f"no Liberty files of corner {corner}")
            if def_path not in layouts:
                layouts[def_path] = read_clock_nets(def_path, technology, options.tech_lef)
            nets, vias = layouts[def_path]
            caps = read_total_caps(spef_path)
            figures = ClockFigures(figures_path)
        except InputError as error:
            report.item(f"{name} inputs", False, str(error))
            continue

        faults = []
        rows = []
        for net, (rule, wires, placed) in sorted(nets.items()):
            driver = figures.drivers.get(plain(net), "absent")
            if driver == "absent" or plain(net) not in caps:
                faults.append(f"{net}: not in the session's figures or the SPEF")
                continue
            if driver is None:
                faults.append(f"{net}: no driver")
                continue
            _, slew, clocks = driver
            periods = [figures.periods[clock] for clock in clocks if clock in figures.periods]
            if not periods or slew <= 0:
                faults.append(f"{net}: no clock or no transition at its driver")
                continue
            frequency = 1e9 / min(periods)
            segments, fault = net_segments(net, wires, placed, vias, figures.pins[plain(net)],
                                           pin_caps[corner], caps[plain(net)], 1.0)
            if fault:
                faults.append(f"{net}: {fault}")
                continue
            for edge, capacitance in segments:
                kind, layer, size = edge[0], edge[1], edge[2]
                farads = capacitance * 1e-12
                average = farads * volts * frequency * 1e3
                rms = farads * volts * math.sqrt(8.0 * frequency / (3.0 * slew * 1e-9)) * 1e3
                try:
                    if kind == "wire":
                        limit = technology.wire_limit_ma(layer, size) * factor * options.ac_factor
                        rms_limit = rms_limit_ma(technology, layer, size, options.celsius, options.heating)
                    else:
                        limit = technology.cut_limit_ma(layer, size) * factor * options.ac_factor
                        rms_limit = None
                except InputError as error:
                    faults.append(f"{net}: {error}")
                    break
                ratio = max(average / limit, rms / rms_limit if rms_limit else 0.0)
                rows.append((ratio, name, net, rule == options.trunk_rule, kind, layer, size, capacitance,
                             average, limit, rms, rms_limit, slew, edge[6]))
        report.item(f"{name} inputs", not faults and bool(rows),
                    f"{len(nets)} clock nets, {len(rows)} wires and vias" + (f"; {faults[0]}" if faults else "")
                    + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
        if not rows:
            continue
        worst_average = max(rows, key=lambda row: row[8] / row[9])
        worst_rms = max((row for row in rows if row[11]), key=lambda row: row[10] / row[11])
        over = [row for row in rows if row[0] > 1.0]
        report.item(f"{name} average", worst_average[8] <= worst_average[9],
                    f"worst {worst_average[8]:.4f} mA against {worst_average[9]:.4f} mA on {worst_average[5]} "
                    f"of {worst_average[2]}, {len([row for row in rows if row[8] > row[9]])} over")
        report.item(f"{name} rms", worst_rms[10] <= worst_rms[11],
                    f"worst {worst_rms[10]:.4f} mA against {worst_rms[11]:.4f} mA on {worst_rms[5]} "
                    f"of {worst_rms[2]}, {len([row for row in rows if row[11] and row[10] > row[11]])} over")
        trunk = [row for row in rows if row[3]]
        if trunk:
            worst = max(trunk, key=lambda row: row[0])
            report.note(f"{name} trunk", f"{len(trunk)} trunk wires and vias, margin {(1 - worst[0]) * 100:.1f}% "
                        f"({worst[8]:.4f} mA average, {worst[10]:.4f} mA rms on {worst[5]} of {worst[2]})")
        for row in over[:options.shown]:
            print(f"OVER {row[1]} {row[2]} {row[5]} average {row[8]:.4f}/{row[9]:.4f} mA, "
                  f"rms {row[10]:.4f}/{row[11] or 0:.4f} mA at ({row[13][0]:.2f}, {row[13][1]:.2f})")
        everything += rows

    if everything:
        print(f"\n{'level corner':<22}{'net':<34}{'layer':<10}{'size':>9}{'C_down_pF':>11}{'avg_mA':>9}"
              f"{'limit':>9}{'rms_mA':>9}{'limit':>9}{'slew_ns':>9}{'margin_%':>9}")
        for row in sorted(everything, key=lambda row: row[0], reverse=True)[:options.shown]:
            size = f"{row[6]} cut" if row[4] == "via" else f"{row[6]:.2f} um"
            rms_limit = f"{row[11]:.3f}" if row[11] else "-"
            print(f"{row[1]:<22}{row[2][:33]:<34}{row[5]:<10}{size:>9}{row[7]:>11.4f}{row[8]:>9.4f}{row[9]:>9.4f}"
                  f"{row[10]:>9.4f}{rms_limit:>9}{row[12]:>9.3f}{(1 - row[0]) * 100:>9.1f}")
        print()
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
