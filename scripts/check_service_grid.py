#!/usr/bin/env python3
# ============================================================================
# check_service_grid.py : supply currents and drop over the service loads
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_current_density import (Layout, Solve, black_factor, place, read_macros, read_segments,
                                   read_technology, read_text, sections, segment_limit, worst_drop)
from check_lines import InputError, Report

NETS = ("VDD", "VSS")


# ============================================================================
# Inputs
# ============================================================================
def drawn_supply_width(path):
    """Narrowest drawn supply shape that most core cells have, in um. The
    figure only stands beside the judgement at the minimum width."""
    widths = Counter()
    text = read_text(path)
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*CLASS\s+CORE\b", body, re.M):
            continue
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
            if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
                continue
            shapes = [min(abs(float(x2) - float(x1)), abs(float(y2) - float(y1))) for x1, y1, x2, y2 in
                      re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))]
            if shapes:
                widths[round(min(shapes), 3)] += 1
    if not widths:
        raise InputError(f"{path}: no supply shape of a core cell")
    return widths.most_common(1)[0][0]


def macro_ports(path, macros, layout):
    """[(instance, cell, pin, net, layer, x1, y1, x2, y2)] of every supply
    port of the placed macros and blocks, in um."""
    text = read_text(path)
    ports = []
    for statement in sections(text, "COMPONENTS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if at is None:
            raise InputError(f"{path}: macro {words[1]} is not placed")
        x0 = float(words[at + 2]) / layout.unit
        y0 = float(words[at + 3]) / layout.unit
        orientation = words[at + 5]
        width, height, pins = macros[words[2]]
        for pin, shapes in sorted(pins.items()):
            nets = [net for net, names in layout.net_pins.items() if pin in names]
            if len(nets) != 1:
                raise InputError(f"{path}: supply pin {words[1]}/{pin} joins {len(nets)} supply nets")
            for layer, a1, b1, a2, b2 in shapes:
                a = place(orientation, width, height, a1, b1)
                b = place(orientation, width, height, a2, b2)
                ports.append((words[1].replace("\\", ""), words[2], pin, nets[0], layer,
                              x0 + min(a[0], b[0]), y0 + min(a[1], b[1]), x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
    return ports


def power_rows(path):
    """{instance: watts} of a power table."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[0] != "instance" or lines[0].split("\t")[-1] != "total_w":
        raise InputError(f"{path}: unparsed header")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0].replace("\\", "")] = float(fields[-1])
        except ValueError:
            raise InputError(f"{path}:{index}: unparsed line {line!r}")
    return rows


# ============================================================================
# Current into each port
# ============================================================================
BUCKET = 20.0


def port_currents(segments, ports, tolerance=0.002):
    """mA of each port, over the segments that join a node on the port's
    shape to a node off it. Currents are unsigned, so a port that carries
    current through it counts that current too."""
    buckets = defaultdict(list)
    for index, segment in enumerate(segments):
        for layer, x, y in ((segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5])):
            buckets[(layer, int(x // BUCKET), int(y // BUCKET))].append(index)
    currents = []
    for _, _, _, _, layer, x1, y1, x2, y2 in ports:
        def inside(node_layer, x, y):
            return (node_layer == layer and x1 - tolerance <= x <= x2 + tolerance
                    and y1 - tolerance <= y <= y2 + tolerance)
        seen = set()
        total = 0.0
        for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                for index in buckets.get((layer, i, j), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    segment = segments[index]
                    if inside(*segment[0:3]) != inside(*segment[3:6]):
                        total += segment[6] * 1e3
        currents.append(total)
    return currents


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF, for the drawn supply width")
    parser.add_argument("--lef", action="append", default=[], help="macro or block LEF")
    parser.add_argument("--def", nargs=2, action="append", required=True, dest="layouts", metavar=("LEVEL", "DEF"))
    parser.add_argument("--solve", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "LOAD", "INSTANCE", "FIGURES"))
    parser.add_argument("--years", type=float, required=True)
    parser.add_argument("--celsius", type=float, required=True)
    parser.add_argument("--exponent", type=float, required=True)
    parser.add_argument("--activation", type=float, required=True)
    parser.add_argument("--nominal", type=float, required=True, help="nominal supply, V")
    parser.add_argument("--share", nargs=2, action="append", required=True, metavar=("LEVEL", "MV"))
    parser.add_argument("--drop-total", type=float, required=True, help="sum of the levels per rail, mV")
    parser.add_argument("--pin-tolerance", type=float, required=True,
                        help="largest difference of a macro's pin current from its table row, %%")
    parser.add_argument("--table")
    parser.add_argument("--pins")
    parser.add_argument("--shown", type=int, default=10)
    options = parser.parse_args()

    report = Report("service grid current")
    try:
        technology = read_technology(options.tech_lef)
        macros = read_macros(options.lef)
        drawn = drawn_supply_width(options.cell_lef)
        factor = black_factor(options.years, options.celsius, options.exponent, options.activation)
        shares = {level: float(value) for level, value in options.share}
        layouts = {}
        ports = {}
        for level, path in options.layouts:
            layouts[level] = Layout(path, technology, macros, set(NETS))
            ports[level] = macro_ports(path, macros, layouts[level])
        for level in layouts:
            if level not in shares:
                raise InputError(f"no drop share of {level}")
    except (InputError, ValueError) as error:
        report.item("inputs", False, str(error))
        return report.finish()

    report.note("derating", f"{factor:.3f} of the kit's figures for {options.years:g} years at {options.celsius:g} C")
    report.note("cell stubs", f"judged at {technology.width[technology.lowest_metal()]:.2f} um; "
                f"the {drawn:.2f} um of most cells' drawn fingers stands beside it only")

    # Worst of each segment over the cases
    worst = {}
    limits = {}
    pin_worst = {}
    feed_worst = {}
    drops = defaultdict(dict)
    solves = defaultdict(int)
    for level, load, instance, path in options.solve:
        case = f"{load}/{instance}"
        name = f"{level} {case}"
        if level not in layouts:
            report.item(f"{name} inputs", False, f"no layout of {level}")
            continue
        layout = layouts[level]
        try:
            solve = Solve(path)
            if os.path.realpath(solve.inputs.get("layout", "")) != os.path.realpath(layout.path):
                raise InputError(f"{path}: the solve read {solve.inputs.get('layout')}, not {layout.path}")
            if set(solve.solved) != set(NETS):
                raise InputError(f"{path}: solved {' '.join(sorted(solve.solved))}, not {' '.join(NETS)}")
            if solve.unlisted:
                raise InputError(f"{path}: {solve.unlisted} instances have no power")
            table = power_rows(solve.inputs["power"])
            expected = {}
            for port in ports[level]:
                inst, cell = port[0], port[1]
                if inst in solve.blocks:
                    expected[inst] = solve.blocks[inst]
                elif cell in solve.blocks:
                    expected[inst] = solve.blocks[cell]
                elif inst in table:
                    expected[inst] = table[inst]
                else:
                    raise InputError(f"{path}: no power of macro {inst}")
            for net in NETS:
                current_path, voltage_path = solve.solved[net]
                segments = read_segments(current_path)
                for segment in segments:
                    key = (level, net, segment[:6])
                    if key not in limits:
                        limits[key] = segment_limit(net, segment, layout, technology, current_path)
                    ratio = segment[6] * 1e3 / (limits[key][2] * factor)
                    if key not in worst or ratio > worst[key][0]:
                        worst[key] = (ratio, segment[6] * 1e3, case)

                net_ports = [(index, port) for index, port in enumerate(ports[level]) if port[3] == net]
                currents = port_currents(segments, [port for _, port in net_ports])
                feeds = defaultdict(float)
                for (index, port), milliamperes in zip(net_ports, currents):
                    feeds[port[0]] += milliamperes
                    key = (level, index)
                    if key not in pin_worst or milliamperes > pin_worst[key][0]:
                        pin_worst[key] = (milliamperes, case)
                for inst, milliamperes in feeds.items():
                    target = expected[inst] / solve.supply * 1e3
                    gap = abs(milliamperes - target) / max(target, 1e-12) * 100
                    key = (level, net, inst)
                    if key not in feed_worst or gap > feed_worst[key][0]:
                        feed_worst[key] = (gap, milliamperes, target, case)

                ground = net.upper().startswith(("VSS", "GND"))
                drop, where = worst_drop(voltage_path, net, solve.supply, ground)
                drops[(level, net)][case] = (drop * 1e3, where)
        except InputError as error:
            report.item(f"{name} inputs", False, str(error))
            continue
        solves[level] += 1
        report.note(f"{name} solve", f"{solve.total * 1e3:.3f} mW from {solve.inputs['power']}")

    for level in layouts:
        if solves[level] == 0:
            report.item(f"{level} inputs", False, "no solve read")

    # ------------------------------------------------------------------------
    # Segments
    # ------------------------------------------------------------------------
    rows = {}
    over = []
    for key, (ratio, milliamperes, case) in worst.items():
        level, net, segment = key
        layer, size, limit = limits[key]
        row_key = (level, net, layer)
        if row_key not in rows or ratio > rows[row_key][0]:
            rows[row_key] = (ratio, milliamperes, size, limit * factor, segment, case)
        if ratio > 1.0:
            over.append((ratio, level, net, layer, milliamperes, limit * factor, segment, case))

    def order(item):
        level, net, layer = item[0]
        return (list(layouts).index(level), net, technology.order.index(layer.split(":")[0]), layer)

    drawn_limit = technology.wire_limit_ma(technology.lowest_metal(), drawn) * factor
    lines = [f"# written by scripts/check_service_grid.py",
             f"{'level':<14}{'net':<5}{'layer':<12}{'current_mA':>11}{'width/cuts':>12}{'limit_mA':>10}"
             f"{'margin_%':>10}{'drawn_%':>9}  {'case':<28}place_um"]
    for row_key, (ratio, milliamperes, size, limit, segment, case) in sorted(rows.items(), key=order):
        level, net, layer = row_key
        cut = technology.kind[layer.split(":")[0]] == "CUT"
        sized = f"{size:d} cuts" if cut else f"{size:.2f} um"
        place_text = f"({segment[1]:.3f}, {segment[2]:.3f})"
        drawn_text = f"{(1 - milliamperes / drawn_limit) * 100:.1f}" if layer.endswith(":cell") else "-"
        lines.append(f"{level:<14}{net:<5}{layer:<12}{milliamperes:>11.5f}{sized:>12}{limit:>10.4f}"
                     f"{(1 - ratio) * 100:>10.1f}{drawn_text:>9}  {case:<28}{place_text}")
        report.item(f"{level} {net} {layer}", ratio <= 1.0,
                    f"{milliamperes:.4f} mA on {sized}, limit {limit:.4f} mA, margin {(1 - ratio) * 100:.1f}% "
                    f"at {place_text}, set by {case}")
    for ratio, level, net, layer, milliamperes, limit, segment, case in sorted(over, reverse=True)[:options.shown]:
        print(f"OVER {level} {net} {layer} {milliamperes:.4f} mA, limit {limit:.4f} mA at "
              f"({segment[1]:.3f}, {segment[2]:.3f}), {case}")
    for level in layouts:
        count = len([key for key in worst if key[0] == level])
        report.note(f"{level} segments", f"{count} segments and vias over {solves[level]} solves, "
                    f"{len([row for row in over if row[1] == level])} over their limits")

    # ------------------------------------------------------------------------
    # Macro and block supply pins
    # ------------------------------------------------------------------------
    pin_lines = ["# written by scripts/check_service_grid.py",
                 f"{'level':<14}{'instance':<28}{'pin':<11}{'layer':<10}{'current_mA':>11}{'width_um':>9}"
                 f"{'limit_mA':>10}{'margin_%':>10}  case"]
    for level in layouts:
        worst_pin = None
        over_pins = 0
        for index, port in enumerate(ports[level]):
            if (level, index) not in pin_worst:
                continue
            milliamperes, case = pin_worst[(level, index)]
            inst, cell, pin, net, layer, x1, y1, x2, y2 = port
            width = min(x2 - x1, y2 - y1)
            limit = technology.wire_limit_ma(layer, width) * factor
            ratio = milliamperes / limit
            over_pins += ratio > 1.0
            pin_lines.append(f"{level:<14}{inst:<28}{pin:<11}{layer:<10}{milliamperes:>11.5f}{width:>9.2f}"
                             f"{limit:>10.4f}{(1 - ratio) * 100:>10.1f}  {case} ({x1:.2f}, {y1:.2f})")
            if worst_pin is None or ratio > worst_pin[0]:
                worst_pin = (ratio, milliamperes, limit, inst, pin, layer, width, case, x1, y1)
        if worst_pin is None:
            report.item(f"{level} macro pins", not ports[level], "no macro supply pin carries current"
                        if ports[level] else "no macro in the layout")
            continue
        ratio, milliamperes, limit, inst, pin, layer, width, case, x1, y1 = worst_pin
        report.item(f"{level} macro pins", over_pins == 0,
                    f"{len([key for key in pin_worst if key[0] == level])} ports, worst {milliamperes:.4f} mA on "
                    f"{inst}/{pin} ({layer} {width:.2f} um at {x1:.2f}, {y1:.2f}), limit {limit:.4f} mA, "
                    f"margin {(1 - ratio) * 100:.1f}%, set by {case}; {over_pins} over")
        feeds = [(key, value) for key, value in feed_worst.items() if key[0] == level]
        gap, milliamperes, target, case = max(value for _, value in feeds)
        key = max(feeds, key=lambda item: item[1])[0]
        report.item(f"{level} macro feed", gap <= options.pin_tolerance,
                    f"{len(feeds)} macro supplies, worst {key[2]} {key[1]}: {milliamperes:.4f} mA at its pins "
                    f"against {target:.4f} mA of its row ({gap:.2f}%), {case}")

    # ------------------------------------------------------------------------
    # Drop per level and per rail
    # ------------------------------------------------------------------------
    for net in NETS:
        parts = []
        for level in layouts:
            cases = drops.get((level, net))
            if not cases:
                report.item(f"{level} {net} drop", False, "no solve gave a drop")
                continue
            case, (millivolts, where) = max(cases.items(), key=lambda item: item[1][0])
            parts.append((level, millivolts))
            report.item(f"{level} {net} drop", millivolts <= shares[level],
                        f"{millivolts:.3f} mV ({millivolts / options.nominal / 10:.4f}% of {options.nominal:g} V) "
                        f"at {where}, set by {case}, share {shares[level]:g} mV")
        total = sum(millivolts for _, millivolts in parts)
        text = " + ".join(f"{millivolts:.3f} ({level})" for level, millivolts in parts)
        report.item(f"drop {net}", len(parts) == len(layouts) and total <= options.drop_total,
                    f"{text} = {total:.3f} mV ({total / options.nominal / 10:.4f}% of {options.nominal:g} V), "
                    f"at most {options.drop_total:g} mV")

    if options.table:
        with open(options.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if options.pins:
        with open(options.pins, "w") as stream:
            stream.write("\n".join(pin_lines) + "\n")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
