#!/usr/bin/env python3
# ============================================================================
# check_scan_tree.py : slack of the scan_en and test_mode trees
# ============================================================================

import argparse
import collections
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scripts"))

import netlist  # noqa: E402
from check_lines import Figures, InputError, Report, check_annotation, number  # noqa: E402

KEYS = ("annotation", "unannotated", "partial", "budget", "partition_load", "endpoint")

# ============================================================================
# Endpoint groups
# ============================================================================
# Key, port, label and the check of each side
GROUPS = (
    ("flop_sce",      "scan_en",   "flop SCE",          ("setup", "hold")),
    ("gate_sce",      "scan_en",   "clock gate SCE",    ("setup", "hold")),
    ("memory_enable", "scan_en",   "macro A_MEN",       ("setup", "hold")),
    ("reset",         "test_mode", "flop RESET_B",      ("recovery", "removal")),
    ("gate_enable",   "test_mode", "clock gate GATE",   ("setup", "hold")),
    ("partition",     "test_mode", "partition pin",     ("setup", "hold")),
)
GROUP_OF = {
    ("scan_en", "flop", "SCE"): "flop_sce",
    ("scan_en", "gate", "SCE"): "gate_sce",
    ("scan_en", "macro", "A_MEN"): "memory_enable",
    ("test_mode", "flop", "RESET_B"): "reset",
    ("test_mode", "gate", "GATE"): "gate_enable",
}
SIDES = ("setup", "hold")


def cone(flat, port):
    """Nets that the port reaches through logic, and the pins of other
    cells on them."""
    nets = set()
    ends = []
    stack = [flat.ports[port]]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for load in flat.loads[net]:
            if load[0] == "port":
                ends.append(("port", load[1]))
                continue
            cell = flat.cells[load[0]]
            if cell.kind == "comb":
                for output in flat.libcells[cell.type].outputs:
                    if cell.pins.get(output) is not None:
                        stack.append(cell.pins[output])
            elif cell.kind != "physical":
                ends.append((load[0], load[1]))
    return nets, ends


def memory_gates(flat, nets, cell):
    """Cells of more than one input on the scan_en path into a macro's
    A_MEN, which is the port enable's gate."""
    gates = []
    seen = set()
    stack = [cell.pins["A_MEN"]]
    while stack:
        net = stack.pop()
        if net in seen or net not in nets:
            continue
        seen.add(net)
        driver = flat.driver[net]
        if driver is None or driver[0] == "port":
            continue
        source = flat.cells[driver[0]]
        inputs = [pin for pin in flat.libcells[source.type].inputs if source.pins.get(pin) is not None]
        if len(inputs) > 1:
            gates.append(source.name + "/" + "/".join(pin for pin in inputs if source.pins[pin] in nets))
        stack.extend(source.pins[pin] for pin in inputs)
    return gates


def netlist_endpoints(flat, top_module, partitions):
    """Expected endpoints of each group, from the netlist, and what the
    trees reach beyond the groups."""
    expected = {key: set() for key, *_ in GROUPS}
    gates = {}
    strays = []
    cones = {}
    for port in ("scan_en", "test_mode"):
        if port not in flat.ports:
            raise InputError(f"the netlist has no {port} port")
        nets, ends = cone(flat, port)
        cones[port] = nets
        for index, pin in ends:
            if index == "port":
                strays.append(f"{port} reaches output port {pin}")
                continue
            cell = flat.cells[index]
            group = GROUP_OF.get((port, cell.kind, pin))
            if group is None:
                strays.append(f"{port} reaches {cell.name}/{pin} ({cell.type})")
                continue
            expected[group].add(f"{cell.name}/{pin}")
            if group == "memory_enable":
                gates[f"{cell.name}/{pin}"] = memory_gates(flat, nets, cell)

    # Scan enables and port enables that the tree does not reach
    tied = 0
    for cell in flat.cells:
        pin = {"flop": "SCE", "gate": "SCE", "macro": "A_MEN"}.get(cell.kind)
        if pin is None or f"{cell.name}/{pin}" in expected[GROUP_OF[("scan_en", cell.kind, pin)]]:
            continue
        net = cell.pins.get(pin)
        driver = flat.driver[net] if net is not None else None
        if cell.kind == "flop" and driver is not None and driver[0] != "port" \
                and flat.cells[driver[0]].kind == "tie":
            tied += 1
        else:
            strays.append(f"scan_en misses {cell.name}/{pin} ({cell.type})")

    # Partition pins from the instances of the top
    for partition in partitions:
        instance = top_module.get(partition)
        if instance is None:
            raise InputError(f"the top has no partition instance {partition}")
        bits = instance.get("test_mode", [])
        if len(bits) == 1 and flat.net_index.get(bits[0]) in cones["test_mode"]:
            expected["partition"].add(partition)
    return expected, gates, strays, tied


# ============================================================================
# Sessions
# ============================================================================
class Session:
    def __init__(self, corner, path):
        self.corner = corner
        self.figures = Figures(path, KEYS)
        self.budgets = {}
        self.partition_of = {}
        self.endpoints = {side: {} for side in SIDES}

        for index, words in self.figures.get("budget"):
            where = self.figures.where(index)
            if len(words) != 3 or words[0] in self.budgets:
                raise InputError(f"{where}: unparsed budget line")
            self.budgets[words[0]] = (number(words[1], where), number(words[2], where))

        for index, words in self.figures.get("partition_load"):
            if len(words) != 2 or words[1] in self.partition_of:
                raise InputError(f"{self.figures.where(index)}: unparsed partition load line")
            self.partition_of[words[1]] = words[0]

        for index, words in self.figures.get("endpoint"):
            where = self.figures.where(index)
            if len(words) != 5 or words[0] not in SIDES or words[1] not in ("scan_en", "test_mode"):
                raise InputError(f"{where}: unparsed endpoint line")
            side, port, slack, role, pin = words[0], words[1], number(words[2], where), words[3], words[4]
            # The timer gives a huge slack for a path that it does not time
            if abs(slack) > 1e6:
                raise InputError(f"{where}: no timed path to {pin}")
            known = self.endpoints[side].get((port, pin))
            if known is None or slack < known[0]:
                self.endpoints[side][(port, pin)] = (slack, role)


def classify(flat, session, port, pin):
    if pin in session.partition_of:
        return ("partition", session.partition_of[pin]) if port == "test_mode" else (None, pin)
    cell_name, _, pin_name = pin.rpartition("/")
    index = flat.cell_index.get(cell_name)
    if index is None:
        return None, pin
    return GROUP_OF.get((port, flat.cells[index].kind, pin_name)), pin


def slack_text(slack):
    return f"{slack:+.4f} ns"


def shown(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


def check_session(report, flat, session, options, expected):
    name = session.corner
    problems = session.figures.problems()
    if problems:
        report.item(f"{name} inputs", False, "; ".join(problems))
        return None
    check_annotation(report, f"{name} annotation", session.figures)

    wrong = [f"{clock} {delay:g}/{period:g} ns" for clock, (delay, period) in sorted(session.budgets.items())
             if abs(delay - options.input_delay) > 1e-6 or abs(period - options.period) > 1e-6]
    clocks = sorted(session.budgets)
    passed = clocks == sorted(options.clock) and not wrong
    text = f"{options.input_delay:g} ns of a {options.period:g} ns period on {', '.join(clocks) or 'no clock'}"
    if wrong:
        text += f"; given {', '.join(wrong)}"
    report.item(f"{name} budget", passed, text)

    loaded = sorted(set(session.partition_of.values()))
    report.item(f"{name} partition loads", loaded == sorted(options.partition),
                f"test_mode loads of {', '.join(loaded) or 'no partition'}")

    results = {}
    for side in SIDES:
        found = {key: {} for key, *_ in GROUPS}
        strays = []
        for (port, pin), (slack, role) in session.endpoints[side].items():
            group, key = classify(flat, session, port, pin)
            if group is None:
                strays.append(f"{port} to {pin}")
                continue
            known = found[group].get(key)
            if known is None or slack < known[0]:
                found[group][key] = (slack, role, pin)
        report.item(f"{name} {side} other endpoints", not strays,
                    f"{len(strays)} outside the groups" + (f": {shown(strays)}" if strays else ""))

        for key, port, label, roles in GROUPS:
            paths = found[key]
            role = roles[SIDES.index(side)]
            missing = expected[key] - set(paths)
            extra = set(paths) - expected[key]
            wrong_role = [path[2] for path in paths.values() if path[1] != role]
            worst = min(paths.values()) if paths else None
            text = f"{len(paths)} of {len(expected[key])} endpoints"
            if worst is not None:
                text += f", worst {slack_text(worst[0])} at {worst[2]}"
            if missing:
                text += f"; untimed {shown(missing)}"
            if extra:
                text += f"; not in the netlist {shown(extra)}"
            if wrong_role:
                text += f"; not {role} {shown(wrong_role)}"
            passed = bool(paths) and bool(expected[key]) and not missing and not extra and not wrong_role \
                and worst[0] >= 0
            report.item(f"{name} {side} {key}", passed, text)
        results[side] = found
    return results


# ============================================================================
# Table
# ============================================================================
def table(results, expected, gates, count):
    lines = []
    for corner, side in (("slow", "setup"), ("fast", "hold")):
        found = results.get(corner, {}).get(side) if results.get(corner) else None
        lines.append("")
        lines.append(f"Worst endpoints, {side} at the {corner} corner")
        lines.append(f"{'Group':<16} {'Port':<10} {'Endpoints':>9} {'Netlist':>8} {'Slack':>11}  Pin")
        for key, port, label, _ in GROUPS:
            paths = sorted((slack, pin, name) for name, (slack, _, pin) in (found or {}).get(key, {}).items())
            head = f"{label:<16} {port:<10} {len(paths):>9} {len(expected[key]):>8}"
            if not paths:
                lines.append(f"{head} {'none':>11}")
                continue
            for rank, (slack, pin, name) in enumerate(paths[:count]):
                note = ""
                if key == "memory_enable":
                    note = f" (gate {', '.join(gates.get(pin, [])) or 'none'})"
                elif key == "partition":
                    pin, note = f"{name}/test_mode", f" (load {pin})"
                prefix = head if rank == 0 else " " * len(head)
                lines.append(f"{prefix} {slack:>+11.4f}  {pin}{note}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-module", help="top module of a case, flattened without the cache")
    parser.add_argument("--partition-module", help="partition module of a case")
    parser.add_argument("--cache", help="pickle of the flat model")
    parser.add_argument("--partition", action="append", required=True, help="partition instance")
    parser.add_argument("--clock", action="append", required=True, help="test clock")
    parser.add_argument("--input-delay", type=float, required=True, help="budget of the two ports, ns")
    parser.add_argument("--period", type=float, required=True, help="test period, ns")
    parser.add_argument("--shown", type=int, default=5, help="worst pins of each group in the table")
    parser.add_argument("slow", help="figures of the slow corner")
    parser.add_argument("fast", help="figures of the fast corner")
    options = parser.parse_args()

    report = Report("scan_en and test_mode trees")
    try:
        for path in (options.top_netlist, options.partition_netlist):
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such netlist")
        if options.top_module:
            libcells = netlist.read_liberty([netlist.CELL_LIBERTY] + netlist.MACRO_LIBERTY)
            flat = netlist.flatten(options.top_netlist, options.partition_netlist, libcells,
                                   top=options.top_module, partition=options.partition_module)
        else:
            flat = netlist.load(options.top_netlist, options.partition_netlist, cache=options.cache)
        modules = netlist.read_verilog(options.top_netlist)
        top = modules[options.top_module or "fayette_core"]
        instances = {name: connections for _, name, connections in top.instances}

        expected, gates, strays, tied = netlist_endpoints(flat, instances, options.partition)
        report.item("netlist other endpoints", not strays,
                    f"{len(strays)} pins outside the groups or off the tree"
                    + (f": {shown(strays)}" if strays else "")
                    + f"; {tied} flops off the tree, their SCE on a tie cell")
        report.note("netlist", ", ".join(f"{len(expected[key])} {label}" for key, _, label, _ in GROUPS))
        gate_counts = collections.Counter(len(found) for found in gates.values())
        report.item("netlist A_MEN gates", set(gate_counts) == {1},
                    f"{sum(len(found) for found in gates.values())} gates before "
                    f"{len(gates)} macro A_MEN pins")

        results = {}
        for corner, path in (("slow", options.slow), ("fast", options.fast)):
            results[corner] = check_session(report, flat, Session(corner, path), options, expected)
    except (InputError, ValueError, KeyError) as error:
        report.item("inputs", False, str(error))
        return report.finish()

    for line in table(results, expected, gates, options.shown):
        print(line)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
