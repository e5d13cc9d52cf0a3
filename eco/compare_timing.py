#!/usr/bin/env python3
# ============================================================================
# compare_timing.py : ECO slack against the release it changes
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import sys

# A fall of exactly 10 ps passes. The margin is half the last digit of the
# timer's table, to keep float rounding out of the verdict.
FALL_LIMIT_NS = 0.010
ROUNDING_NS = 0.5e-6
SLACK_TEXT = re.compile(r"(\S+) ns \(at least [^)]*\), (.+)$")


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a slack")
    return value


# Worst slack by mode, corner and check
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
        level = report["top"]
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no slack check ({error})")

    worst = {}
    for item in items:
        try:
            check, mode, corner = item["name"].split("/")
            match = SLACK_TEXT.match(item["text"])
        except (KeyError, TypeError, AttributeError, ValueError):
            raise InputError(f"{path}: unparsed slack item {item!r}")
        if not match:
            raise InputError(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        slack = number(match.group(1), f"{path} {item['name']}")
        endpoint = match.group(2).split(" to ")[-1]
        worst[(mode, corner, check)] = (slack, endpoint)
    if not worst:
        raise InputError(f"{path}: the slack check has no items")
    return level, worst


# Slack of each endpoint by check, from the timer's table of one mode and
# corner. Pulse width takes the worst of the pin's high and low phases.
def read_endpoints(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    endpoints = {}
    ended = False
    starts = STARTPOINTS.setdefault((folder, mode, corner), {})
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "slack":
            if len(fields) != 7:
                raise InputError(f"{where}: unparsed slack line")
            check, slack, endpoint = fields[2].replace(" ", "_"), number(fields[4], where), fields[5]
            starts[endpoint] = fields[6]
        elif fields[0] == "width":
            if len(fields) != 3:
                raise InputError(f"{where}: unparsed width line")
            check, slack, endpoint = "pulse_width", number(fields[1], where), fields[2]
        else:
            ended = ended or fields[0] == "end"
            continue
        table = endpoints.setdefault(check, {})
        table[endpoint] = min(slack, table.get(endpoint, slack))
    if not ended:
        raise InputError(f"{path}: no end line, the table is cut")
    return endpoints


# Causes file: level, mode, corner, check, endpoint or '*' for the worst
# slack, then the cause. Mode, corner, check and endpoint may be globs.
def read_causes(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) != 6:
            raise InputError(f"{path} line {line_number}: not LEVEL MODE CORNER CHECK ENDPOINT CAUSE")
        rows.append({"line": line_number, "key": words[:5], "cause": words[5], "used": False})
    return rows


# Flops that share a leaf clock net with a spare flop, by level. A later
# clock at such a flop moves the slack of the paths that it launches and
# captures.
def read_spare_clocks(path):
    flops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path} line {line_number}: not LEVEL INSTANCE")
        flops.setdefault(words[0], set()).add(words[1])
    return flops


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def matches(pattern, name):
    return pattern == name or fnmatch.fnmatchcase(name, pattern)


# Every row that covers the item counts as used
def find_cause(rows, level, mode, corner, check, endpoint):
    found = None
    for row in rows:
        row_level, row_mode, row_corner, row_check, row_endpoint = row["key"]
        if row_endpoint == "*" or endpoint == "*":
            same_endpoint = row_endpoint == endpoint
        else:
            same_endpoint = matches(row_endpoint, endpoint)
        if (row_level == level and matches(row_mode, mode) and matches(row_corner, corner)
                and matches(row_check, check) and same_endpoint):
            row["used"] = True
            found = found or row
    return found


STARTPOINTS = {}
SPARE_CLOCK_CAUSE = ("the launching flop (setup, recovery) or the capturing flop (hold, removal, pulse width) "
                     "shares its leaf clock net with a spare flop, whose load delays that clock")


def compare_level(before_folder, after_folder, rows, failures, endpoint_table, spare_clocks):
    level, before = read_report(before_folder)
    after_level, after = read_report(after_folder)
    if after_level != level:
        raise InputError(f"{after_folder} is {after_level}, {before_folder} is {level}")
    counts_by_cause = {}

    def judge(mode, corner, check, endpoint, change, text):
        if change >= -FALL_LIMIT_NS - ROUNDING_NS:
            return
        name = f"{level} {mode} {corner} {check} {endpoint}"
        flops = spare_clocks.get(level, set())
        start = STARTPOINTS.get((after_folder, mode, corner), {}).get(endpoint, "")
        # A later launch clock costs setup, a later capture clock costs hold,
        # and a heavier leaf net costs pulse width at its own pins
        clocked = instance(start) if check in ("setup", "recovery", "output_setup") else instance(endpoint)
        if endpoint != "*" and clocked in flops:
            counts_by_cause[SPARE_CLOCK_CAUSE] = counts_by_cause.get(SPARE_CLOCK_CAUSE, 0) + 1
            return
        row = find_cause(rows, level, mode, corner, check, endpoint)
        if row:
            print(f"fall   {name}: {text}, cause (line {row['line']}): {row['cause']}")
        else:
            failures.append(f"{name}: {text} and the causes file has no row for it")

    # Worst slack
    print(f"{'level':14s} {'mode':8s} {'corner':16s} {'check':13s} {'before_ns':>10s} {'after_ns':>10s} "
          f"{'change_ps':>10s}  worst endpoint after")
    for key in list(before) + [key for key in after if key not in before]:
        mode, corner, check = key
        if key not in before or key not in after:
            failures.append(f"{level} {mode} {corner} {check}: no worst slack in the "
                            f"{'release' if key not in before else 'ECO'} report")
            continue
        change = after[key][0] - before[key][0]
        print(f"{level:14s} {mode:8s} {corner:16s} {check:13s} {before[key][0]:10.5g} {after[key][0]:10.5g} "
              f"{1e3 * change:+10.1f}  {after[key][1]}")
        judge(mode, corner, check, "*", change, f"worst slack fell {-1e3 * change:.1f} ps")

    # Endpoints
    for mode, corner in dict.fromkeys((mode, corner) for mode, corner, _ in before):
        old = read_endpoints(before_folder, mode, corner)
        new = read_endpoints(after_folder, mode, corner)
        counts = {"compared": 0, "small": 0, "large": 0, "gone": 0, "new": 0}
        for check in sorted(set(old) | set(new)):
            old_slacks, new_slacks = old.get(check, {}), new.get(check, {})
            counts["new"] += len(set(new_slacks) - set(old_slacks))
            for endpoint, slack in sorted(old_slacks.items()):
                if endpoint not in new_slacks:
                    counts["gone"] += 1
                    judge(mode, corner, check, endpoint, -math.inf, "timed in the release, not in the ECO")
                    continue
                counts["compared"] += 1
                change = new_slacks[endpoint] - slack
                if change < 0:
                    counts["small" if change >= -FALL_LIMIT_NS - ROUNDING_NS else "large"] += 1
                if change and endpoint_table:
                    endpoint_table.write(f"{level}\t{mode}\t{corner}\t{check}\t{endpoint}\t"
                                         f"{slack:.6f}\t{new_slacks[endpoint]:.6f}\t{1e3 * change:+.3f}\n")
                judge(mode, corner, check, endpoint, change,
                      f"slack fell {-1e3 * change:.1f} ps ({slack:.4f} to {new_slacks[endpoint]:.4f} ns)")
        print(f"endpoints {level} {mode} {corner}: {counts['compared']} compared, {counts['small']} fell "
              f"by at most {1e3 * FALL_LIMIT_NS:g} ps, {counts['large']} fell by more, "
              f"{counts['gone']} no longer timed, {counts['new']} new")
    for cause, count in counts_by_cause.items():
        print(f"falls {level}: {count} of more than {1e3 * FALL_LIMIT_NS:g} ps where {cause}")
    return level


def main():
    parser = argparse.ArgumentParser(
        description="Compare the slack of an ECO's sign-off runs with the release's runs. Each "
                    "--before FOLDER pairs with the --after FOLDER in the same place, one pair per "
                    "level. Every worst slack (mode, corner, check) and every endpoint whose slack "
                    f"falls by more than {1e3 * FALL_LIMIT_NS:g} ps, or is no longer timed, needs a row "
                    "in the causes file, and every row of a level compared here must name such a fall. "
                    "Rows of other levels are left unchecked, so give every level in one call.")
    parser.add_argument("--before", action="append", required=True, metavar="FOLDER",
                        help="sign-off output folder of the release")
    parser.add_argument("--after", action="append", required=True, metavar="FOLDER",
                        help="sign-off output folder of the ECO")
    parser.add_argument("--causes", required=True, metavar="FILE",
                        help="rows of LEVEL MODE CORNER CHECK ENDPOINT CAUSE; ENDPOINT '*' is the "
                             "worst slack, and MODE, CORNER, CHECK and other ENDPOINTs may be globs")
    parser.add_argument("--endpoints", metavar="FILE", help="table of every endpoint whose slack changed")
    parser.add_argument("--spare-clocks", metavar="FILE",
                        help="rows of LEVEL INSTANCE: flops on a leaf clock net that took a spare flop; "
                             "an endpoint fall whose start or end flop is listed is named by that cause")
    args = parser.parse_args()
    if len(args.before) != len(args.after):
        parser.error("give one --after for each --before")

    failures = []
    levels = []
    endpoint_table = open(args.endpoints, "w") if args.endpoints else None
    try:
        rows = read_causes(args.causes)
        spare_clocks = read_spare_clocks(args.spare_clocks) if args.spare_clocks else {}
        for before_folder, after_folder in zip(args.before, args.after):
            try:
                levels.append(compare_level(before_folder, after_folder, rows, failures, endpoint_table,
                                            spare_clocks))
            except InputError as error:
                failures.append(str(error))
    except InputError as error:
        failures.append(str(error))
        rows = []
    if endpoint_table:
        endpoint_table.close()

    # Rows that name no fall
    others = 0
    for row in rows:
        if row["key"][0] not in levels:
            others += 1
        elif not row["used"]:
            failures.append(f"{args.causes} line {row['line']}: {' '.join(row['key'])} does not fall "
                            f"by more than {1e3 * FALL_LIMIT_NS:g} ps")
    if others:
        print(f"{others} rows of the causes file are for levels not compared here")

    # Verdict
    for failure in failures:
        print(f"ECO TIMING FAIL {failure}")
    if failures:
        return 1
    print(f"ECO TIMING PASS: {', '.join(levels)}, every fall of more than {1e3 * FALL_LIMIT_NS:g} ps "
          "has its cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
