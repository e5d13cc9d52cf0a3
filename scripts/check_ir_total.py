#!/usr/bin/env python3
# ============================================================================
# check_ir_total.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
import sys

from check_lines import InputError, Report, number


def read_drops(path):
    """{rail: (percent, text)} from the ir items of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: no JSON ({error.msg}, line {error.lineno})")

    ir = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(ir, dict):
        raise InputError(f"{path}: the report has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise InputError(f"{path}: the ir check did not run (status {ir.get('status')})")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            raise InputError(f"{path}: unparsed ir item {name!r}")
        match = re.match(r"(\S+) % ", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unparsed text of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = number(match.group(1), f"{path} {name}")
    if not drops:
        raise InputError(f"{path}: the ir check has no drop item")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="total drop of each rail, %% of the supply")
    parser.add_argument("reports", nargs="+", help="sign-off report of each level")
    options = parser.parse_args()

    report = Report("ir total")
    try:
        levels = [read_drops(path) for path in options.reports]
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()

    rails = sorted(set().union(*(drops for _, drops in levels)))
    for rail in rails:
        missing = [name for name, drops in levels if rail not in drops]
        if missing:
            report.item(rail, False, f"no drop/{rail} item in the report of {', '.join(missing)}")
            continue
        total = sum(drops[rail] for _, drops in levels)
        parts = " + ".join(f"{drops[rail]:.3f}% ({name})" for name, drops in levels)
        report.item(rail, total <= options.limit, f"{parts} = {total:.3f}% (at most {options.limit:g}%)")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
