#!/usr/bin/env python3
# ============================================================================
# check_power.py : power of both levels by corner and mode
# ============================================================================

import argparse
import json
import math
import re
import sys

FIGURE_KEYS = {"input", "missing", "error", "annotation", "unannotated", "partial", "clock",
               "ratio", "table", "nets", "origin", "pins", "registers", "cells", "end"}
# Pins set by a table or a simulation, pins on a clock and pins held by the
# mode count as having activity
COUNTED_ORIGINS = {"user", "clock", "constant", "saif", "vcd"}
CORE_CLOCK = "clk_core"


class CaseError(Exception):
    pass


def read_figures(path):
    figures = {"origins": {}, "clocks": {}, "errors": [], "missing": [], "end": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CaseError(f"no figures ({error.strerror}: {path})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key not in FIGURE_KEYS:
            raise CaseError(f"{path} line {number}: unknown figure {key}")
        try:
            if key == "error":
                figures["errors"].append(" ".join(words[1:]))
            elif key == "missing":
                figures["missing"].append(" ".join(words[1:]))
            elif key == "origin":
                figures["origins"][words[1]] = int(words[2])
            elif key == "clock":
                figures["clocks"][words[1]] = float(words[2])
            elif key == "pins":
                figures["pins"] = int(words[1])
            elif key == "cells":
                figures["cells"] = int(words[1])
            elif key == "registers":
                figures["registers"] = int(words[1])
                figures["idle"] = int(words[2])
            elif key == "end":
                figures["end"] = True
        except (IndexError, ValueError):
            raise CaseError(f"{path} line {number}: unreadable figure: {line}")
    return figures


# The static timer writes the backslashes of escaped names as they are,
# which JSON does not allow
def plain_json(path):
    with open(path) as handle:
        return re.sub(r'\\(["\\/bfnrtu])|\\', lambda match: match.group(0) if match.group(1) else "",
                      handle.read())


def read_power(stem):
    try:
        totals = json.loads(plain_json(f"{stem}.json"))["Total"]
        instances = json.loads(plain_json(f"{stem}_instances.json"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CaseError(f"unreadable power report of {stem} ({error})")
    for key in ("internal", "switching", "leakage", "total"):
        value = totals.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise CaseError(f"{stem}.json: total {key} is {value!r}")
    rows = []
    for entry in instances:
        try:
            name = entry["name"].replace("\\", "")
            total = float(entry["total"])
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CaseError(f"{stem}_instances.json: unreadable entry {entry!r}")
        if not math.isfinite(total):
            raise CaseError(f"{stem}_instances.json: {name} has {total}")
        rows.append((name, total))
    return totals, rows


# A case fails when its session stopped or left out a file, when its
# activity reaches too few pins, or, in shift, when a flop never toggles
def judge(name, stem, minimum_coverage):
    level, mode, corner = name.split("/")
    figures = read_figures(f"{stem}.fig")
    if figures["errors"]:
        raise CaseError("session stopped: " + "; ".join(figures["errors"]))
    if figures["missing"]:
        raise CaseError("inputs missing: " + "; ".join(figures["missing"]))
    if not figures["end"]:
        raise CaseError("session ended early (no end line)")
    if not figures.get("pins"):
        raise CaseError("no pin count")
    if CORE_CLOCK not in figures["clocks"]:
        raise CaseError(f"the mode defines no {CORE_CLOCK}")

    counted = sum(count for origin, count in figures["origins"].items() if origin in COUNTED_ORIGINS)
    coverage = 100.0 * counted / figures["pins"]
    if coverage < minimum_coverage:
        raise CaseError(f"activity for {coverage:.1f} % of {figures['pins']} pins "
                        f"(at least {minimum_coverage:g})")
    if mode == "shift" and figures.get("idle", 1) != 0:
        raise CaseError(f"{figures.get('idle', '?')} of {figures.get('registers', '?')} flops "
                        "never toggle while shifting")

    totals, rows = read_power(stem)
    if len(rows) != figures.get("cells"):
        raise CaseError(f"{len(rows)} instances reported of {figures.get('cells')} cells")
    summed = sum(total for _, total in rows)
    if abs(summed - totals["total"]) > 0.005 * totals["total"]:
        raise CaseError(f"instances add up to {summed * 1e3:.3f} mW, the total is {totals['total'] * 1e3:.3f} mW")

    with open(f"{stem}.instances.tsv", "w") as output:
        output.write("instance\ttotal_w\n")
        for instance, total in sorted(rows, key=lambda row: -row[1]):
            output.write(f"{instance}\t{total:.6e}\n")

    period = figures["clocks"][CORE_CLOCK]
    return {
        "level": level, "mode": mode, "corner": corner, "stem": stem,
        "coverage": coverage, "period_ns": period,
        "total_mw": totals["total"] * 1e3,
        "internal_mw": totals["internal"] * 1e3,
        "switching_mw": totals["switching"] * 1e3,
        "leakage_mw": totals["leakage"] * 1e3,
        "energy_pj": totals["total"] * period * 1e3,
    }


def signoff_power(report):
    try:
        data = json.load(open(report))
        return float(data["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CaseError(f"no power_mw in {report} ({error})")


def main():
    parser = argparse.ArgumentParser(description="power of both levels by corner and mode")
    parser.add_argument("--case", action="append", default=[], metavar="LEVEL/MODE/CORNER=STEM")
    parser.add_argument("--reference", action="append", default=[], metavar="LEVEL=STEM=REPORT",
                        help="a session of the sign-off run's own inputs, with its report.json")
    parser.add_argument("--tolerance", type=float, default=3.0, help="percent")
    parser.add_argument("--min-coverage", type=float, default=90.0, help="percent of pins")
    parser.add_argument("--summary", help="table of every case")
    args = parser.parse_args()

    failures = 0
    results = []
    for case in args.case:
        name, _, stem = case.partition("=")
        if name.count("/") != 2 or not stem:
            print(f"POWER FAIL {case}: not LEVEL/MODE/CORNER=STEM")
            failures += 1
            continue
        try:
            result = judge(name, stem, args.min_coverage)
        except CaseError as error:
            print(f"POWER FAIL {name}: {error}")
            failures += 1
            continue
        results.append(result)
        print(f"power {name:30s} {result['total_mw']:9.3f} mW {result['energy_pj']:9.1f} pJ/cycle "
              f"at {result['period_ns']:g} ns, activity on {result['coverage']:.1f} % of pins")

    references = []
    for reference in args.reference:
        parts = reference.split("=")
        if len(parts) != 3:
            print(f"POWER FAIL {reference}: not LEVEL=STEM=REPORT")
            failures += 1
            continue
        level, stem, report = parts
        try:
            result = judge(f"{level}/func/typ", stem, args.min_coverage)
            expected = signoff_power(report)
        except CaseError as error:
            print(f"POWER FAIL {level} reference: {error}")
            failures += 1
            continue
        offset = 100.0 * (result["total_mw"] - expected) / expected
        verdict = "PASS" if abs(offset) <= args.tolerance else "FAIL"
        print(f"reference {level}: {result['total_mw']:.3f} mW against sign-off's {expected:.3f} mW "
              f"({offset:+.2f} %, at most {args.tolerance:g}) {verdict}")
        if verdict == "FAIL":
            failures += 1
        references.append((level, result["total_mw"], expected, offset))

    worst = {}
    for result in results:
        if result["level"] not in worst or result["total_mw"] > worst[result["level"]]["total_mw"]:
            worst[result["level"]] = result
    for level, result in worst.items():
        print(f"worst power case of {level}: {result['mode']} at {result['corner']}, "
              f"{result['total_mw']:.3f} mW ({result['stem']}.instances.tsv)")

    if args.summary:
        write_summary(args.summary, results, references, worst)

    if failures or not results:
        print(f"POWER FAIL: {failures} of {len(args.case) + len(args.reference)} cases failed"
              if failures else "POWER FAIL: no case given")
        return 1
    print(f"POWER PASS: {len(results)} cases, {len(references)} references")
    return 0


def write_summary(path, results, references, worst):
    order = {"func": 0, "capture": 1, "shift": 2, "slow": 0, "typ": 1, "fast": 2}
    rows = sorted(results, key=lambda r: (r["level"], order.get(r["mode"], 9), order.get(r["corner"], 9)))
    with open(path, "w") as output:
        output.write(f"{'level':14s} {'mode':8s} {'corner':7s} {'total_mW':>10s} {'internal_mW':>12s} "
                     f"{'switching_mW':>13s} {'leakage_mW':>11s} {'period_ns':>10s} {'pJ_per_cycle':>13s} "
                     f"{'pins_%':>7s}\n")
        for r in rows:
            mark = " worst" if worst.get(r["level"]) is r else ""
            output.write(f"{r['level']:14s} {r['mode']:8s} {r['corner']:7s} {r['total_mw']:10.3f} "
                         f"{r['internal_mw']:12.3f} {r['switching_mw']:13.3f} {r['leakage_mw']:11.4f} "
                         f"{r['period_ns']:10.3f} {r['energy_pj']:13.1f} {r['coverage']:7.1f}{mark}\n")
        for level, total, expected, offset in references:
            output.write(f"reference {level} func typ {total:.3f} mW, sign-off {expected:.3f} mW, "
                         f"{offset:+.2f} %\n")


if __name__ == "__main__":
    sys.exit(main())
