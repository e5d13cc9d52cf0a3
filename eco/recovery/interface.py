#!/usr/bin/env python3
# ============================================================================
# interface.py : partition interface against the release it replaces
# ============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

CELL = "beacon_group"
CLOCK_PIN = "clk_core"
TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")
HOLD_ARCS = ("hold_rising", "hold_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
ARRIVALS = ("min_rise", "max_rise", "min_fall", "max_fall")

# Every register of the partition takes the rising edge, so the rising
# arrivals are compared and the falling ones are kept in the tables
COMPARED_ARRIVALS = (0, 1)

# The views print times to 10 fs and capacitances to 1 aF. Where the grids
# of two views differ in a last index, the later view is interpolated at the
# earlier one's points, which moves a figure by less than 0.1 ps on these
# tables. A change within 0.1 ps or 1 aF counts as none.
TIME_TOLERANCE = 0.0001
CAP_TOLERANCE = 0.000001


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_view(path):
    try:
        return liberty.cell_pins(path, CELL)[1]
    except liberty.LibertyError as error:
        raise InputError(str(error))


def read_arrivals(path):
    ports = collections.defaultdict(set)
    arrivals = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path} line {number}"
        if not words:
            continue
        if words[0] == "port" and len(words) == 4 and words[2] in ("input", "output"):
            ports[words[3]].add(f"{words[1]} ({words[2]})")
        elif words[0] in ("register", "macro") and len(words) == 6:
            try:
                arrivals[words[1]] = [float(word) for word in words[2:]]
            except ValueError:
                raise InputError(f"{where}: unreadable arrival")
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif words[0] == "error":
            raise InputError(f"{where}: {line}")
        else:
            raise InputError(f"{where}: unreadable line")
    if not ended:
        raise InputError(f"{path}: no end line, the table is cut")
    if not ports:
        raise InputError(f"{path}: no port registers")
    return ports, arrivals


def pairs(items, what):
    found = {}
    for item in items or []:
        key, separator, value = item.partition("=")
        if not separator:
            raise InputError(f"{item!r} is not CORNER={what}")
        found[key] = value
    return found


# ============================================================================
# Table comparison
# ============================================================================
# Each point of the earlier table, against the later table at the same
# index values: (largest change, smallest change)
def table_changes(before, after):
    changes = [after.at(first, second) - value for first, second, value in before.points()]
    return max(changes), min(changes)


def arcs_of(pin, kinds, early=None):
    found = {}
    for arc in pin.arcs:
        if arc.kind in kinds and (early is None or arc.early == early):
            found[(arc.related, arc.kind)] = arc
    return found


def show_ps(value):
    return f"{1e3 * value:+.1f} ps"


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.worst = {}

    def line(self, text=""):
        self.lines.append(text)

    def fail(self, part, text):
        self.failures.append(f"({part}) {text}")

    # (a) and (b) keep the largest change either way, (c) and (d) the
    # largest change for the worse
    def note_worst(self, part, corner, value, where):
        key = (part, corner)
        size = abs(value) if part in ("a", "b") else value
        if key not in self.worst or size > self.worst[key][2]:
            self.worst[key] = (value, where, size)


# (a) The tree-path arcs of the clock pin, within the bound at every point
def check_tree(report, corner, before, after, bound):
    for side in (before, after):
        if CLOCK_PIN not in side:
            report.fail("a", f"{corner}: no pin {CLOCK_PIN}")
            return
    old, new = arcs_of(before[CLOCK_PIN], TREE_ARCS), arcs_of(after[CLOCK_PIN], TREE_ARCS)
    for kind in TREE_ARCS:
        key = (CLOCK_PIN, kind)
        if key not in old or key not in new:
            report.fail("a", f"{corner} {kind}: the arc is missing in the "
                             f"{'earlier' if key not in old else 'later'} view")
            continue
        for name in ("cell_rise", "cell_fall"):
            if name not in old[key].tables or name not in new[key].tables:
                report.fail("a", f"{corner} {kind} {name}: no table")
                continue
            largest, smallest = table_changes(old[key].tables[name], new[key].tables[name])
            change = largest if abs(largest) >= abs(smallest) else smallest
            outside = abs(change) > bound + TIME_TOLERANCE
            report.line(f"  {corner:8s} {kind:20s} {name:10s} {1e3 * smallest:+8.1f} {1e3 * largest:+8.1f}"
                        f"  {'OUTSIDE' if outside else 'within'}")
            report.note_worst("a", corner, change, f"{kind} {name}")
            if outside:
                report.fail("a", f"{corner} {CLOCK_PIN} {kind} {name}: moved {show_ps(change)} "
                                 f"(bound {1e3 * bound:g} ps)")


# (b) Clock arrival at every port register, within the bound
def check_arrivals(report, corner, before, after, bound):
    old_ports, old_times = before
    new_ports, new_times = after
    registers = sorted(set(old_ports) | set(new_ports))
    outside = []
    for register in registers:
        ports = sorted(old_ports.get(register, set()) | new_ports.get(register, set()))
        if register not in old_times or register not in new_times:
            side = "earlier" if register not in old_times else "later"
            report.fail("b", f"{corner} {register} ({', '.join(ports)}): no clock arrival in the {side} release")
            continue
        changes = [new - old for old, new in zip(old_times[register], new_times[register])]
        which = max(COMPARED_ARRIVALS, key=lambda index: abs(changes[index]))
        change = changes[which]
        report.note_worst("b", corner, change, f"{register} {ARRIVALS[which]}")
        if abs(change) > bound + TIME_TOLERANCE:
            outside.append((change, register, ports, ARRIVALS[which], old_times[register][which],
                            new_times[register][which]))
    report.line(f"  {corner:8s} {len(registers)} port registers, {len(outside)} outside {1e3 * bound:g} ps")
    for change, register, ports, which, old, new in sorted(outside, key=lambda entry: -abs(entry[0])):
        report.line(f"    {register:48s} {1e3 * change:+7.1f} ps  {which} {old:.4f} to {new:.4f} ns"
                    f"  {', '.join(ports[:3])}{' ...' if len(ports) > 3 else ''}")
        report.fail("b", f"{corner} {register}: clock arrival ({which}) moved {show_ps(change)} "
                         f"(bound {1e3 * bound:g} ps)")


# (c) Input capacitance of every input pin, rise and fall, not above
def check_capacitance(report, corner, before, after):
    count = 0
    for name, pin in sorted(before.items()):
        if pin.direction != "input":
            continue
        count += 1
        if name not in after:
            report.fail("c", f"{corner} {name}: no such pin in the later view")
            continue
        for edge in ("rise", "fall"):
            old, new = pin.capacitance.get(edge), after[name].capacitance.get(edge)
            if old is None or new is None:
                report.fail("c", f"{corner} {name}: no {edge} capacitance")
                continue
            report.note_worst("c", corner, new - old, f"{name} {edge}")
            if new > old + CAP_TOLERANCE:
                report.fail("c", f"{corner} {name} {edge} capacitance rose {1e3 * (new - old):+.4f} fF "
                                 f"({1e3 * old:.4f} to {1e3 * new:.4f} fF)")
    report.line(f"  {corner:8s} {count} input pins")


# (d) Hold arcs no worse: input hold constraints not larger, and the early
# clock-to-output delays not smaller
def check_hold(report, corner, before, after):
    counts = collections.Counter()
    for name, pin in sorted(before.items()):
        if name not in after:
            if pin.direction in ("input", "output"):
                report.fail("d", f"{corner} {name}: no such pin in the later view")
            continue
        if pin.direction == "input":
            old, new = arcs_of(pin, HOLD_ARCS), arcs_of(after[name], HOLD_ARCS)
            tables, sign = ("rise_constraint", "fall_constraint"), 1
        elif pin.direction == "output":
            old, new = arcs_of(pin, OUTPUT_ARCS, early=True), arcs_of(after[name], OUTPUT_ARCS, early=True)
            tables, sign = ("cell_rise", "cell_fall"), -1
        else:
            continue
        for key, arc in sorted(old.items()):
            counts[pin.direction] += 1
            if key not in new:
                report.fail("d", f"{corner} {name} {key[1]} from {key[0]}: the arc is missing in the later view")
                continue
            for table in tables:
                if table not in arc.tables:
                    continue
                if table not in new[key].tables:
                    report.fail("d", f"{corner} {name} {key[1]} {table}: no table in the later view")
                    continue
                largest, smallest = table_changes(arc.tables[table], new[key].tables[table])
                worse = largest if sign > 0 else -smallest
                report.note_worst("d", corner, worse, f"{name} {key[1]} {table}")
                if worse > TIME_TOLERANCE:
                    what = "hold constraint grew" if sign > 0 else "early delay fell"
                    report.fail("d", f"{corner} {name} {key[1]} {table}: {what} by {1e3 * worse:.1f} ps")
    report.line(f"  {corner:8s} {counts['input']} input hold arcs, {counts['output']} early output arcs")


# ============================================================================
# Planted faults for the self-test
# ============================================================================
def plant_view(args):
    library = liberty.read(args.input)
    cell = [group for group in library.groups("cell") if group.args[:1] == [CELL]][0]
    pins = [group for group in cell.walk("pin") if group.args[:1] == [args.pin]]
    if len(pins) != 1:
        raise InputError(f"{args.input}: no pin {args.pin}")
    planted = 0
    if args.attribute:
        for index, (key, value) in enumerate(pins[0].items):
            if key == args.attribute and not isinstance(value, liberty.Group):
                pins[0].items[index] = (key, f"{float(value) + args.shift:.6f}")
                planted += 1
    else:
        for timing in pins[0].groups("timing"):
            if timing.attribute("timing_type") != args.timing:
                continue
            if args.early and timing.attribute("sdf_cond") is None:
                continue
            for entry in timing.groups(args.table):
                for index, (key, value) in enumerate(entry.items):
                    if key == "values":
                        rows = [",".join(f"{number + args.shift:.5f}" for number in liberty.numbers(row, "plant"))
                                for row in value]
                        entry.items[index] = (key, rows)
                        planted += 1
    if planted != 1:
        raise InputError(f"{args.input}: {planted} places to plant in, not one")
    liberty.write(library, args.output)


def plant_arrivals(args):
    lines = open(args.input).read().splitlines()
    planted = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["register"] and words[1:2] == [args.register]:
            words[2:] = [f"{float(word) + args.shift:.4f}" for word in words[2:]]
            lines[index] = " ".join(words)
            planted += 1
    if planted != 1:
        raise InputError(f"{args.input}: {planted} registers named {args.register}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ============================================================================
# Check
# ============================================================================
PARTS = {
    "a": "tree-path arcs of clk_core, change in ps (smallest, largest)",
    "b": "clock arrival at the port registers",
    "c": "input capacitance",
    "d": "hold arcs",
}


def check(args):
    report = Report()
    views = [pairs(args.before_view, "VIEW"), pairs(args.after_view, "VIEW")]
    arrivals = [pairs(args.before_arrivals, "TABLE"), pairs(args.after_arrivals, "TABLE")]
    corners = list(dict.fromkeys(list(views[0]) + list(views[1]) + list(arrivals[0]) + list(arrivals[1])))
    read = {}
    for corner in corners:
        for side, name in ((0, "earlier"), (1, "later")):
            for kind, given in (("view", views[side]), ("arrivals", arrivals[side])):
                if corner not in given:
                    report.fail("-", f"{corner}: no {kind} of the {name} release")
                    continue
                try:
                    read[(kind, side, corner)] = (read_view if kind == "view" else read_arrivals)(given[corner])
                except InputError as error:
                    report.fail("-", str(error))

    for part, title in PARTS.items():
        report.line()
        report.line(f"({part}) {title}")
        for corner in corners:
            kind = "arrivals" if part == "b" else "view"
            if (kind, 0, corner) not in read or (kind, 1, corner) not in read:
                report.line(f"  {corner:8s} not compared, an input is missing")
                continue
            before, after = read[(kind, 0, corner)], read[(kind, 1, corner)]
            if part == "a":
                check_tree(report, corner, before, after, args.bound)
            elif part == "b":
                check_arrivals(report, corner, before, after, args.bound)
            elif part == "c":
                check_capacitance(report, corner, before, after)
            else:
                check_hold(report, corner, before, after)

    report.line()
    report.line("Worst change of each part and corner")
    units = {"a": "ps", "b": "ps", "c": "fF", "d": "ps"}
    for (part, corner), (value, where, _) in sorted(report.worst.items()):
        report.line(f"  ({part}) {corner:8s} {1e3 * value:+9.3f} {units[part]}  {where}")
    report.line()
    for failure in report.failures:
        report.line(f"INTERFACE FAIL {failure}")
    if report.failures:
        counts = collections.Counter(failure[1] for failure in report.failures)
        for part in sorted(counts):
            report.line(f"INTERFACE FAIL ({part}): {counts[part]} items")
        report.line(f"INTERFACE FAIL: {len(report.failures)} items outside their bounds or unread")
    else:
        report.line(f"INTERFACE PASS: tree-path arcs and port-register arrivals within {1e3 * args.bound:g} ps, "
                    f"capacitance and hold arcs no worse, at {len(corners)} corners")

    text = "\n".join(report.lines).lstrip("\n") + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare a partition's interface with the release that it replaces: the tree-path arcs "
                    "of its views and the clock arrival at its port registers within a bound, and its input "
                    "capacitance and hold arcs no worse, at each corner.")
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("check")
    compare.add_argument("--before-view", action="append", metavar="CORNER=FILE", required=True)
    compare.add_argument("--after-view", action="append", metavar="CORNER=FILE", required=True)
    compare.add_argument("--before-arrivals", action="append", metavar="CORNER=FILE", required=True)
    compare.add_argument("--after-arrivals", action="append", metavar="CORNER=FILE", required=True)
    compare.add_argument("--bound", type=float, default=0.010, help="bound of (a) and (b) in ns")
    compare.add_argument("--report")

    view = commands.add_parser("plant-view", help="copy a view with one table or attribute of one pin shifted")
    view.add_argument("--input", required=True)
    view.add_argument("--output", required=True)
    view.add_argument("--pin", required=True)
    view.add_argument("--timing", help="timing type of the arc")
    view.add_argument("--early", action="store_true", help="the arc's early group")
    view.add_argument("--table", help="table of the arc")
    view.add_argument("--attribute", help="attribute of the pin in place of a table")
    view.add_argument("--shift", type=float, required=True)

    table = commands.add_parser("plant-arrivals", help="copy an arrival table with one register shifted")
    table.add_argument("--input", required=True)
    table.add_argument("--output", required=True)
    table.add_argument("--register", required=True)
    table.add_argument("--shift", type=float, required=True)

    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args)
        if args.command == "plant-view":
            plant_view(args)
        else:
            plant_arrivals(args)
    except (InputError, liberty.LibertyError) as error:
        print(f"INTERFACE FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
