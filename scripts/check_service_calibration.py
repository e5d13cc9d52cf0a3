#!/usr/bin/env python3
# ============================================================================
# check_service_calibration.py : own chain against sign-off's power figures
# ============================================================================

import argparse
import json
import re
import sys

from check_lines import InputError, Report
import service_power

PARTITION_COUNT = 4


def signoff_figures(path):
    try:
        figures = json.load(open(path))["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "workload_ns", "period_ns")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw, workload_ns and period_ns ({error})")


def signoff_duties(path):
    duties = {}
    try:
        for line in open(path):
            found = re.match(r'^set "::so::activity\((.+)\.(A_MEN|A_REN|A_WEN)\)" \{(\S+) (\S+)\}$', line.rstrip("\n"))
            if found:
                duties[(found[1].replace("\\", ""), found[2])] = float(found[4])
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not duties:
        raise InputError(f"{path}: no macro pin")
    return duties


def session_total(stem, minimum_coverage, own_only=False):
    service_power.check_session(stem, minimum_coverage)
    rows = service_power.read_instances(stem)
    if own_only:
        rows = {name: entry for name, entry in rows.items() if "/" not in name}
    if not rows:
        raise InputError(f"{stem}: no instance")
    return sum(entry[3] for entry in rows.values())


def main():
    parser = argparse.ArgumentParser(description="own chain against sign-off's power figures")
    parser.add_argument("--partition", required=True, help="session stem, u_group0's activity")
    parser.add_argument("--top", required=True, help="session stem of the top")
    parser.add_argument("--counts", required=True, help="u_group0's macro counts")
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--activity", required=True, help="the partition's sign-off activity table")
    parser.add_argument("--power-tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("--duty-tolerance", type=float, default=0.2, help="percent of the duty")
    parser.add_argument("--min-coverage", type=float, default=90.0)
    options = parser.parse_args()

    report = Report("service calibration")
    try:
        partition_signoff = signoff_figures(options.partition_report)
        top_signoff = signoff_figures(options.top_report)
        duties = signoff_duties(options.activity)
        counts = service_power.read_counts(options.counts)
    except InputError as error:
        report.item("inputs", False, str(error))
        return report.finish()

    # Window
    cycles = round(partition_signoff["workload_ns"] / partition_signoff["period_ns"])
    windows = {macro["cycles"] for macro in counts["macros"].values()}
    report.item("window", windows == {cycles},
                f"counted over {', '.join(str(value) for value in sorted(windows))} cycles, sign-off's run "
                f"{cycles} cycles")

    # Duties
    for name, macro in sorted(counts["macros"].items()):
        counted = {"A_MEN": (macro["reads"] + macro["writes"] + macro["enabled"]) / macro["cycles"],
                   "A_REN": macro["reads"] / macro["cycles"]}
        for pin, value in counted.items():
            expected = duties.get((name, pin))
            if expected is None:
                report.item(f"duty {name}.{pin}", False, "sign-off's table has no entry")
                continue
            offset = 100.0 * (value - expected) / expected if expected else (0.0 if value == 0 else 100.0)
            report.item(f"duty {name}.{pin}", abs(offset) <= options.duty_tolerance,
                        f"{value:.6f} counted, {expected:.6f} sign-off ({offset:+.3f} %)")

    # Power
    try:
        partition = session_total(options.partition, options.min_coverage)
        offset = 100.0 * (partition * 1e3 - partition_signoff["power_mw"]) / partition_signoff["power_mw"]
        report.item("partition power", abs(offset) <= options.power_tolerance,
                    f"{partition * 1e3:.3f} mW, sign-off {partition_signoff['power_mw']:.3f} mW ({offset:+.2f} %)")
        top_own = session_total(options.top, options.min_coverage, own_only=True)
        block = top_own + PARTITION_COUNT * partition
        offset = 100.0 * (block * 1e3 - top_signoff["power_mw"]) / top_signoff["power_mw"]
        report.item("block power", abs(offset) <= options.power_tolerance,
                    f"{block * 1e3:.3f} mW (top {top_own * 1e3:.3f} + 4 x {partition * 1e3:.3f}), sign-off "
                    f"{top_signoff['power_mw']:.3f} mW ({offset:+.2f} %)")
    except InputError as error:
        report.item("power", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
