#!/usr/bin/env python3
# ============================================================================
# compare_power.py : ECO power against the release it changes
# ============================================================================

import argparse
import math
import re
import sys

LEVELS = ("beacon_group", "fayette_core")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
COLUMNS = ("level", "mode", "corner", "total_mW", "internal_mW", "switching_mW", "leakage_mW",
           "period_ns", "pJ_per_cycle", "pins_%")
FUNC_LIMIT_PCT = 1.0
REFERENCE = re.compile(r"reference \S+ func typ \S+ mW, sign-off \S+ mW, \S+ %")


class TableError(Exception):
    pass


# Power table
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise TableError(f"{path} line 1: not the power table's header")

    totals = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        # The reference lines compare the typical corner with sign-off's own figure
        if not words or REFERENCE.fullmatch(line):
            continue
        if len(words) == len(COLUMNS) + 1 and words[-1] == "worst":
            words = words[:-1]
        try:
            if len(words) != len(COLUMNS):
                raise ValueError
            figures = [float(word) for word in words[3:]]
            if not all(math.isfinite(figure) for figure in figures) or figures[0] <= 0:
                raise ValueError
        except ValueError:
            raise TableError(f"{path} line {number}: unparsed line: {line}")
        key = tuple(words[:3])
        if key in totals:
            raise TableError(f"{path} line {number}: {'/'.join(key)} given twice")
        totals[key] = figures[0]
    return totals


def main():
    parser = argparse.ArgumentParser(
        description="Compare the power table of an ECO with the one of the release it changes. "
                    "Shift must fall at every corner of each level and func must stay within "
                    f"{FUNC_LIMIT_PCT:g} % either way. Capture is only reported.")
    parser.add_argument("--before", required=True, metavar="FILE", help="power table of the release")
    parser.add_argument("--after", required=True, metavar="FILE", help="power table of the ECO")
    parser.add_argument("--shift", choices=("fall", "any"), default="fall",
                        help="fall: shift power must fall (release 1.2); any: shift is only reported")
    args = parser.parse_args()

    failures = []
    tables = []
    for path in (args.before, args.after):
        try:
            tables.append(read_table(path))
        except TableError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"ECO POWER FAIL {failure}")
        return 1
    before, after = tables

    # Comparison
    expected = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    extra = sorted((set(before) | set(after)) - set(expected))
    print(f"{'level':14s} {'mode':8s} {'corner':7s} {'before_mW':>10s} {'after_mW':>10s} {'change_%':>9s}")
    for key in expected + extra:
        name = "/".join(key)
        if key not in before or key not in after:
            side = "release" if key not in before else "ECO"
            failures.append(f"{name}: no row in the {side} table")
            continue
        change = 100.0 * (after[key] - before[key]) / before[key]
        print(f"{key[0]:14s} {key[1]:8s} {key[2]:7s} {before[key]:10.3f} {after[key]:10.3f} {change:+9.2f}")
        if args.shift == "fall" and key[1] == "shift" and after[key] >= before[key]:
            failures.append(f"{name}: shift power did not fall ({before[key]:.3f} to {after[key]:.3f} mW)")
        if key[1] == "func" and abs(change) > FUNC_LIMIT_PCT:
            failures.append(f"{name}: func power moved {change:+.2f} % (at most {FUNC_LIMIT_PCT:g} % either way)")

    # Verdict
    for failure in failures:
        print(f"ECO POWER FAIL {failure}")
    if failures:
        return 1
    print(f"ECO POWER PASS: {'shift falls and ' if args.shift == 'fall' else ''}func stays within "
          f"{FUNC_LIMIT_PCT:g} % at {len(CORNERS)} corners of {len(LEVELS)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
