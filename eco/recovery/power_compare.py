#!/usr/bin/env python3
# ============================================================================
# power_compare.py : release 1.4's power against release 1.3's
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from compare_power import CORNERS, LEVELS, MODES, TableError, read_table  # noqa: E402

# The per-instance tables hold watts, the power table milliwatts. Their sums
# must agree with the table to its printed digits.
SUM_TOLERANCE_MW = 0.002

CLASSES = ("registers", "clock gates", "clock buffers", "memories", "logic", "ties, diodes and fill")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class InputError(Exception):
    pass


# ============================================================================
# Instances
# ============================================================================
def read_instances(path):
    powers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "total_w"]:
        raise InputError(f"{path} line 1: not an instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            powers[fields[0].replace("\\", "")] = float(fields[1])
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number}: unreadable line")
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def read_cells(path):
    cells = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    if instance.startswith("spare_"):
        return "spare cells"
    return "(no hierarchy)"


def class_of(instance, cell):
    if cell.startswith("RM_"):
        return "memories"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", cell):
        return "ties, diodes and fill"
    if instance.startswith(("clkbuf", "clkload", "clock_")):
        return "clock buffers"
    return "logic"


def groups(powers, cells, grouping, path, failures):
    totals = collections.defaultdict(float)
    for instance, power in powers.items():
        if grouping == "class":
            if instance not in cells:
                failures.append(f"{path}: instance {instance} is not in the netlist")
                continue
            totals[class_of(instance, cells[instance])] += 1e3 * power
        else:
            totals[unit_of(instance)] += 1e3 * power
    return totals


def print_groups(title, before, after, order=None):
    print()
    print(title)
    print(f"  {'group':24s} {'before_mW':>10s} {'after_mW':>10s} {'change_mW':>10s} {'change_%':>9s}")
    names = list(order or []) + sorted((set(before) | set(after)) - set(order or []))
    for name in names:
        old, new = before.get(name, 0.0), after.get(name, 0.0)
        if old == 0.0 and new == 0.0:
            continue
        change = f"{100.0 * (new - old) / old:+9.2f}" if old else f"{'new':>9s}"
        print(f"  {name:24s} {old:10.3f} {new:10.3f} {new - old:+10.3f} {change}")
    print(f"  {'total':24s} {sum(before.values()):10.3f} {sum(after.values()):10.3f} "
          f"{sum(after.values()) - sum(before.values()):+10.3f}")


def main():
    parser = argparse.ArgumentParser(
        description="Compare release 1.4's power by corner and mode with release 1.3's: func at the fast "
                    "corner not above release 1.3's at either level, and shift and capture below func at "
                    "every corner. The partition's func power at the typical corner is compared by unit "
                    "(first level of hierarchy) and by cell class from the per-instance tables.")
    parser.add_argument("--before", required=True, metavar="FILE", help="power table of release 1.3")
    parser.add_argument("--after", required=True, metavar="FILE", help="power table of release 1.4")
    parser.add_argument("--before-instances", required=True, metavar="FILE")
    parser.add_argument("--after-instances", required=True, metavar="FILE")
    parser.add_argument("--before-netlist", required=True, metavar="FILE")
    parser.add_argument("--after-netlist", required=True, metavar="FILE")
    parser.add_argument("--level", default="beacon_group", help="level of the instance tables")
    args = parser.parse_args()
    failures = []

    # Power by corner and mode
    tables = []
    for path in (args.before, args.after):
        try:
            tables.append(read_table(path))
        except TableError as error:
            failures.append(str(error))
            tables.append({})
    before, after = tables
    print(f"{'level':14s} {'mode':8s} {'corner':7s} {'before_mW':>10s} {'after_mW':>10s} {'change_%':>9s}")
    for key in [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]:
        name = "/".join(key)
        if key not in before or key not in after:
            if before and after:
                failures.append(f"{name}: no row in the {'release 1.3' if key not in before else 'release 1.4'} table")
            continue
        change = 100.0 * (after[key] - before[key]) / before[key]
        print(f"{key[0]:14s} {key[1]:8s} {key[2]:7s} {before[key]:10.3f} {after[key]:10.3f} {change:+9.2f}")
    for level in LEVELS:
        fast = (level, "func", "fast")
        if fast in before and fast in after and after[fast] > before[fast]:
            failures.append(f"{'/'.join(fast)}: func power at the fast corner rose "
                            f"({before[fast]:.3f} to {after[fast]:.3f} mW)")
        for corner in CORNERS:
            func = after.get((level, "func", corner))
            for mode in ("shift", "capture"):
                other = after.get((level, mode, corner))
                if func is not None and other is not None and other >= func:
                    failures.append(f"{level}/{mode}/{corner}: {other:.3f} mW, not below func's {func:.3f} mW")

    # Per unit and per class of the partition
    try:
        old_powers = read_instances(args.before_instances)
        new_powers = read_instances(args.after_instances)
        old_cells = read_cells(args.before_netlist)
        new_cells = read_cells(args.after_netlist)
    except InputError as error:
        failures.append(str(error))
    else:
        for powers, table, path in ((old_powers, before, args.before_instances),
                                    (new_powers, after, args.after_instances)):
            key = (args.level, "func", "typ")
            total = 1e3 * sum(powers.values())
            if key in table and abs(total - table[key]) > SUM_TOLERANCE_MW:
                failures.append(f"{path}: instances add up to {total:.3f} mW, the table gives {table[key]:.3f} mW")
        print_groups(f"{args.level} func typ by unit", groups(old_powers, old_cells, "unit", "", failures),
                     groups(new_powers, new_cells, "unit", "", failures))
        print_groups(f"{args.level} func typ by class",
                     groups(old_powers, old_cells, "class", args.before_netlist, failures),
                     groups(new_powers, new_cells, "class", args.after_netlist, failures), CLASSES)

    # Verdict
    print()
    for failure in failures[:40]:
        print(f"RECOVERY POWER FAIL {failure}")
    if len(failures) > 40:
        print(f"RECOVERY POWER FAIL and {len(failures) - 40} more")
    if failures:
        return 1
    print(f"RECOVERY POWER PASS: func at the fast corner not above release 1.3's, shift and capture below "
          f"func at {len(CORNERS)} corners of {len(LEVELS)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
