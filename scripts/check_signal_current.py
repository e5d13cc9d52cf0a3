#!/usr/bin/env python3
# ============================================================================
# check_signal_current.py : signal wire currents against the kit limits
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from check_clock_current import read_pin_caps, read_rules, read_vias, rms_limit_ma
from check_current_density import black_factor, read_technology, read_text, sections
from check_lines import InputError, Report, number


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Routed layers of each signal net
# ============================================================================
def read_signal_nets(path, technology, tech_path):
    """{net: [(kind, layer, size)]} of the wire layers at their widths and
    the cut layers at their cut counts that each signal net uses. An
    unrouted net with one pin maps to None."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    unit = float(units.group(1))
    vias = read_vias(tech_path, text, unit)
    rules = read_rules(text, unit)
    nets = {}
    for block in re.split(r"^\s*-\s+", sections(text, "NETS"), flags=re.M)[1:]:
        use = re.search(r"\+\s*USE\s+(\w+)", block)
        if use and use.group(1) in ("CLOCK", "POWER", "GROUND"):
            continue
        name = plain(block.split()[0])
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", block)
        widths = dict(technology.width)
        if rule:
            if rule.group(1) not in rules:
                raise InputError(f"{path}: net {name} takes the unknown rule {rule.group(1)}")
            widths.update(rules[rule.group(1)])
        used = set()
        start = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", block)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block[:start.start()] if start else block)
        if not start and len(pins) <= 1:
            nets[name] = None
            continue
        words = block[start.start():].replace("(", " ( ").replace(")", " ) ").split() if start else []
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                if layer not in widths:
                    raise InputError(f"{path}: net {name} is routed on the unknown layer {layer}")
                used.add(("wire", layer, widths[layer]))
            elif word in vias:
                cut, cuts, _, _ = vias[word]
                used.add(("via", cut, cuts))
        nets[name] = sorted(used)
    if not nets:
        raise InputError(f"{path}: no signal net")
    return nets


# ============================================================================
# SPEF resistor networks
# ============================================================================
class Network:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.caps = defaultdict(float)
        self.resistors = []
        self.total = None


def read_spef(path, wanted):
    """({net: Network}, farads per C unit) of the wanted nets. Coupling
    capacitance counts whole at this net's node."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)", text, re.M)
    if not unit:
        raise InputError(f"{path}: no C_UNIT")
    scale = float(unit.group(1)) * (1e-15 if unit.group(2) == "FF" else 1e-12)
    names = {}
    match = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|D_NET)", text, re.M | re.S)
    if match:
        for key, value in re.findall(r"^(\*\d+)\s+(\S+)\s*$", match.group(1), re.M):
            names[key] = plain(value)

    def node_name(token):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            return f"{names.get(head, plain(head))}:{tail}"
        return names.get(token, plain(token))

    networks = {}
    for chunk in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        head, _, body = chunk.partition("\n")
        net = names.get(head.split()[0], plain(head.split()[0]))
        if net not in wanted:
            continue
        network = Network(net)
        network.total = float(head.split()[1]) * scale if len(head.split()) > 1 else None
        own = set()
        section = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                break
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pin = node_name(words[1])
                cell = words[words.index("*D") + 1] if "*D" in words else None
                network.pins.append((pin, words[2], cell, words[0] == "*P"))
                own.add(pin)
            elif section == "*CAP" and len(words) == 3:
                network.caps[node_name(words[1])] += float(words[2]) * scale
            elif section == "*CAP" and len(words) == 4:
                first, second = node_name(words[1]), node_name(words[2])
                mine = first if first.startswith(net + ":") or first in own else second
                network.caps[mine] += float(words[3]) * scale
            elif section == "*RES" and len(words) == 4:
                network.resistors.append((node_name(words[1]), node_name(words[2])))
            elif section in ("*CAP", "*RES"):
                raise InputError(f"{path}: net {net}: unparsed line {line!r}")
        networks[net] = network
    return networks


def read_bus_caps(paths):
    """{(cell, pin): capacitance in pF} of bus bits that have no pin group
    of their own, from the bus's or the bit range's figure."""
    caps = {}
    for path in paths:
        cell = None
        unit = 1.0
        stack = []
        for line in read_text(path).splitlines():
            stripped = line.strip()
            load = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
            if load:
                unit = float(load.group(1)) * (1e-3 if load.group(2).lower() == "ff" else 1.0)
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = name
                stack.append((kind, name))
            value = re.match(r"capacitance\s*:\s*([\d.eE+-]+)\s*;", stripped)
            if value and cell and stack and stack[-1][0] in ("bus", "pin"):
                kind, name = stack[-1]
                bits = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
                if kind == "bus":
                    caps[(cell, name)] = max(caps.get((cell, name), 0.0), float(value.group(1)) * unit)
                elif bits:
                    low, high = sorted((int(bits.group(2)), int(bits.group(3))))
                    for bit in range(low, high + 1):
                        key = (cell, f"{bits.group(1)}[{bit}]")
                        caps[key] = max(caps.get(key, 0.0), float(value.group(1)) * unit)
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return caps


def pin_capacitance(pin_caps, cell, pin):
    """pF of a cell's pin, from its own group, else its bus."""
    if (cell, pin) in pin_caps:
        return pin_caps[(cell, pin)]
    bus = re.match(r"^(\w+)\[\d+\]$", pin)
    if bus and (cell, bus.group(1)) in pin_caps:
        return pin_caps[(cell, bus.group(1))]
    return None


def downstream(network, driver, pin_caps):
    """Capacitance beyond each resistor from the driver, in F, with the
    load pins' own capacitance; and the count of resistors that close a
    loop. A loop resistor takes the capacitance beyond its far node."""
    summed = sum(network.caps.values())
    if network.total is None or abs(summed - network.total) > 0.01 * network.total + 1e-18:
        return None, 0, "the capacitances do not add up to the D_NET total"
    adjacent = defaultdict(list)
    for index, (a, b) in enumerate(network.resistors):
        adjacent[a].append(index)
        adjacent[b].append(index)
    if driver not in adjacent:
        return None, 0, f"the driver {driver} joins no resistor"
    loads = defaultdict(float)
    for node, cap in network.caps.items():
        loads[node] += cap
    for pin, direction, cell, port in network.pins:
        if port or pin == driver:
            continue
        instance_pin = pin.rsplit(":", 1)[1]
        capacitance = pin_capacitance(pin_caps, cell, instance_pin)
        if capacitance is None:
            return None, 0, f"no Liberty capacitance of {cell}/{instance_pin}"
        loads[pin] += capacitance * 1e-12

    parent = {driver: None}
    order = [driver]
    stack = [driver]
    while stack:
        node = stack.pop()
        for index in adjacent[node]:
            a, b = network.resistors[index]
            other = b if a == node else a
            if other not in parent:
                parent[other] = index
                order.append(other)
                stack.append(other)
    cut_off = [node for node in loads if node not in parent and loads[node] > 0]
    cut_off += [pin for pin, _, _, _ in network.pins if pin not in parent]
    if cut_off:
        return None, 0, f"{len(cut_off)} nodes not joined to the driver ({cut_off[0]})"

    beyond = {node: loads.get(node, 0.0) for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            a, b = network.resistors[parent[node]]
            beyond[b if a == node else a] += beyond[node]
    currents = []
    tree = set()
    for node in order:
        if parent[node] is not None:
            currents.append(beyond[node])
            tree.add(parent[node])
    loops = 0
    for index, (a, b) in enumerate(network.resistors):
        if index not in tree:
            loops += 1
            currents.append(max(beyond[a], beyond[b]))
    return currents, loops, None


# ============================================================================
# Activity
# ============================================================================
def read_activity(path):
    """{name: toggles per second} of nets, pins (instance.pin) and ports,
    from a sign-off activity file or a net table (name, rate, duty)."""
    rates = {}
    text = read_text(path)
    if text.lstrip().startswith(("set ", "foreach ")):
        for index, line in enumerate(text.splitlines(), 1):
            match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
            if match:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = number(match.group(2), f"{path}:{index}")
            elif not line.startswith(("foreach ", "    ", "}")):
                raise InputError(f"{path}:{index}: unparsed line {line!r}")
    else:
        for index, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if len(words) != 3:
                raise InputError(f"{path}:{index}: unparsed line {line!r}")
            rates[plain(words[0]).replace("/", ".")] = number(words[1], f"{path}:{index}")
    if not rates:
        raise InputError(f"{path}: no activity")
    return rates


def net_rate(net, network, rates):
    """Toggles per second of a net: its own entry, else its pins' largest."""
    if net in rates:
        return rates[net]
    found = [rates[pin.replace(":", ".")] for pin, _, _, port in network.pins
             if not port and pin.replace(":", ".") in rates]
    found += [rates[pin] for pin, _, _, port in network.pins if port and pin in rates]
    return max(found) if found else None


class Drivers:
    def __init__(self, path):
        self.drivers = defaultdict(list)
        self.inputs = {}
        self.count = None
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
            elif words[0] == "input" and len(words) == 3:
                self.inputs[words[1]] = words[2]
            elif words[0] == "nets" and len(words) == 2 and words[1].isdigit():
                self.count = int(words[1])
            elif words[0] == "driver" and len(words) == 3 and words[2] == "none":
                self.drivers[plain(words[1])] = []
            elif words[0] == "driver" and len(words) == 5:
                self.drivers[plain(words[1])].append((plain(words[2]), number(words[3], where),
                                                      number(words[4], where)))
            else:
                raise InputError(f"{where}: unparsed line {line!r}")
        if not complete or self.count is None:
            raise InputError(f"{path}: the session stopped before its end")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "VOLTS", "DEF", "SPEF", "FIGURES"))
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--activity", nargs=3, action="append", required=True, metavar=("LEVEL", "CASE", "FILE"),
                        help="activity of one load and instance")
    parser.add_argument("--years", type=float, required=True)
    parser.add_argument("--celsius", type=float, required=True)
    parser.add_argument("--exponent", type=float, required=True)
    parser.add_argument("--activation", type=float, required=True)
    parser.add_argument("--ac-factor", type=float, required=True, help="allowed rectified average over the DC figure")
    parser.add_argument("--heating", type=float, required=True, help="allowed self-heating of a wire, K")
    parser.add_argument("--unmatched", type=float, required=True,
                        help="largest share of a level's signal nets left unmatched, %%")
    parser.add_argument("--table", help="file for the worst segments")
    parser.add_argument("--shown", type=int, default=10)
    options = parser.parse_args()

    report = Report("signal current")
    try:
        technology = read_technology(options.tech_lef)
        factor = black_factor(options.years, options.celsius, options.exponent, options.activation)
        libraries = defaultdict(list)
        for corner, path in options.liberty:
            libraries[corner].append(path)
        pin_caps = {}
        for corner, paths in libraries.items():
            pin_caps[corner] = read_bus_caps(paths)
            pin_caps[corner].update(read_pin_caps(paths))
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()
    report.note("limits", f"average C_down x V x toggle rate to {factor:.3f} of the kit's DC figures times "
                f"{options.ac_factor:g}; rms to {options.heating:g} K of self-heating at {options.celsius:g} C; "
                f"each resistor at the narrowest limit of the layers and cuts its net is routed on")

    # Largest toggle rate of each net over the loads and instances
    activity = defaultdict(dict)
    for level, case, path in options.activity:
        try:
            activity[level][case] = read_activity(path)
        except InputError as error:
            report.item(f"{level} {case} activity", False, str(error))

    layouts = {}
    everything = []
    for level, corner, volts, def_path, spef_path, figures_path in options.run:
        name = f"{level} {corner}"
        try:
            volts = number(volts, "--run")
            if corner not in pin_caps:
                raise InputError(f"no Liberty files of corner {corner}")
            if not activity.get(level):
                raise InputError(f"no activity of {level}")
            if def_path not in layouts:
                layouts[def_path] = read_signal_nets(def_path, technology, options.tech_lef)
            nets = layouts[def_path]
            networks = read_spef(spef_path, {net for net, used in nets.items() if used is not None})
            drivers = Drivers(figures_path)
            for kind, path in (("layout", def_path), ("spef", spef_path)):
                if os.path.realpath(drivers.inputs.get(kind, "")) != os.path.realpath(path):
                    raise InputError(f"{figures_path}: the session read {drivers.inputs.get(kind)}, not {path}")
            if drivers.count != len(nets):
                raise InputError(f"{figures_path}: the session found {drivers.count} signal nets, "
                                 f"the DEF has {len(nets)}")
        except InputError as error:
            report.item(f"{name} inputs", False, str(error))
            continue

        unmatched = defaultdict(list)
        rows = []
        loops = 0
        checked = 0
        resistors = 0
        unloaded = 0
        for net in sorted(nets):
            if nets[net] is None:
                unloaded += 1
                continue
            network = networks.get(net)
            if network is None:
                unmatched["not in the SPEF"].append(net)
                continue
            if net not in drivers.drivers:
                unmatched["not in the session"].append(net)
                continue
            if not drivers.drivers[net]:
                unmatched["no driver"].append(net)
                continue
            if not network.resistors:
                unmatched["no resistor"].append(net)
                continue
            worst_rate = None
            for case, rates in sorted(activity[level].items()):
                rate = net_rate(net, network, rates)
                if rate is None:
                    worst_rate = None
                    break
                if worst_rate is None or rate > worst_rate[0]:
                    worst_rate = (rate, case)
            if worst_rate is None:
                unmatched["no activity"].append(net)
                continue
            rate, case = worst_rate

            # The driver node is the output pin, or the port that feeds the level
            driver_nodes = [node for node, direction, _, port in network.pins
                            if (port and direction == "I") or (not port and direction == "O")]
            if not driver_nodes:
                unmatched["no driver in the SPEF"].append(net)
                continue
            # A net that never toggles needs no transition, so constant nets
            # of the mode pass with their zero slews
            slews = [max(r, f) for _, r, f in drivers.drivers[net]]
            if rate > 0 and min(slews) <= 0:
                unmatched["no transition at the driver"].append(net)
                continue
            currents, loop_count, fault = downstream(network, driver_nodes[0], pin_caps[corner])
            if fault:
                unmatched[fault.split(" (")[0] if "nodes not joined" in fault else fault].append(net)
                continue
            loops += loop_count
            try:
                limits = []
                for kind, layer, size in nets[net]:
                    if kind == "wire":
                        limits.append((technology.wire_limit_ma(layer, size) * factor * options.ac_factor,
                                       rms_limit_ma(technology, layer, size, options.celsius, options.heating),
                                       layer, size))
                    else:
                        limits.append((technology.cut_limit_ma(layer, size) * factor * options.ac_factor,
                                       None, layer, size))
            except InputError as error:
                unmatched[str(error)].append(net)
                continue
            if not limits:
                unmatched["no routing in the DEF"].append(net)
                continue
            average_limit = min(limits, key=lambda item: item[0])
            rms_limits = [item for item in limits if item[1]]
            rms_limit = min(rms_limits, key=lambda item: item[1]) if rms_limits else None
            slew = max(min(slews), 1e-6) * 1e-9
            checked += 1

            # Every resistor of the net is held to the same limits, so the
            # one with the most capacitance beyond it decides
            farads = max(currents)
            average = farads * volts * rate * 1e3
            rms = farads * volts * math.sqrt(4.0 * rate / (3.0 * slew)) * 1e3
            ratio_average = average / average_limit[0]
            ratio_rms = rms / rms_limit[1] if rms_limit else 0.0
            resistors += len(currents)
            rows.append((max(ratio_average, ratio_rms), name, net, farads * 1e12, rate, slew * 1e9, average,
                         average_limit, rms, rms_limit, case))

        # A net without activity fails whatever the tolerance, since its
        # current is unknown rather than zero
        silent = unmatched.pop("no activity", [])
        report.item(f"{name} activity", not silent,
                    f"{len(silent)} signal nets without activity in one of {len(activity[level])} loads and instances"
                    + (f": {', '.join(silent[:5])}" + (f" and {len(silent) - 5} more" if len(silent) > 5 else "")
                       if silent else ""))
        total = len(nets) - unloaded - len(silent)
        missing = sum(len(names) for names in unmatched.values())
        share = missing / total * 100 if total else 100.0
        text = (f"{total} signal nets in the DEF, {checked} checked over {resistors} resistors, "
                f"{missing} unmatched ({share:.2f}%)")
        report.item(f"{name} nets", share <= options.unmatched and checked > 0,
                    text + f", at most {options.unmatched:g}% allowed")
        for reason, names in sorted(unmatched.items()):
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            report.note(f"{name} unmatched", f"{len(names)} {reason}: {shown}")
        if unloaded:
            report.note(f"{name} unloaded", f"{unloaded} unrouted nets with a single pin left out")
        if loops:
            report.note(f"{name} loops", f"{loops} resistors close a loop and take the capacitance beyond their far node")
        if not rows:
            continue

        worst_average = max(rows, key=lambda row: row[6] / row[7][0])
        worst_rms = max((row for row in rows if row[9]), key=lambda row: row[8] / row[9][1])
        for label, row, value, limit in (("average", worst_average, worst_average[6], worst_average[7][0]),
                                         ("rms", worst_rms, worst_rms[8], worst_rms[9][1])):
            over = [other for other in rows if (other[6] / other[7][0] if label == "average" else
                                                (other[8] / other[9][1] if other[9] else 0)) > 1.0]
            layer = row[7] if label == "average" else row[9]
            report.item(f"{name} {label}", value <= limit,
                        f"worst {value:.4f} mA against {limit:.4f} mA ({layer[2]} {layer[3]:g}) on {row[2]}, "
                        f"{row[3]:.4f} pF at {row[4]:.4g}/s, margin {(1 - value / limit) * 100:.1f}%, "
                        f"set by {row[10]}; {len(over)} nets over")
        for layer_name in sorted({row[7][2] for row in rows} | {row[9][2] for row in rows if row[9]}):
            members = [row for row in rows if row[7][2] == layer_name or (row[9] and row[9][2] == layer_name)]
            row = max(members, key=lambda item: item[0])
            report.note(f"{name} {layer_name}", f"{len(members)} nets judged on it, smallest margin "
                        f"{(1 - row[0]) * 100:.1f}% on {row[2]}")
        everything += rows

    if everything:
        lines = ["# written by scripts/check_signal_current.py",
                 f"{'level corner':<20}{'net':<44}{'C_down_pF':>10}{'toggle/s':>11}{'slew_ns':>8}"
                 f"{'avg_mA':>9}{'limit':>8}{'rms_mA':>9}{'limit':>8}{'layer':>11}{'margin_%':>9}  case"]
        for row in sorted(everything, key=lambda row: row[0], reverse=True)[:max(options.shown, 50)]:
            rms_limit = f"{row[9][1]:.3f}" if row[9] else "-"
            layer = row[9][2] if row[9] and row[8] / row[9][1] > row[6] / row[7][0] else row[7][2]
            lines.append(f"{row[1]:<20}{row[2][:43]:<44}{row[3]:>10.4f}{row[4]:>11.4g}{row[5]:>8.3f}"
                         f"{row[6]:>9.4f}{row[7][0]:>8.4f}{row[8]:>9.4f}{rms_limit:>8}{layer:>11}"
                         f"{(1 - row[0]) * 100:>9.1f}  {row[10]}")
        print("\n".join(lines[1:options.shown + 2]))
        if options.table:
            with open(options.table, "w") as stream:
                stream.write("\n".join(lines) + "\n")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
