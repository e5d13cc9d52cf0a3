#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : utilization of each level, floorplan and final
# ============================================================================

import argparse
import sys

from check_lines import Figures, InputError, Report, number


def read_areas(path):
    figures = Figures(path, ("area", "count"))
    problems = figures.problems()
    if problems:
        raise InputError(f"{path}: {'; '.join(problems)}")
    areas = {}
    for index, words in figures.get("area"):
        if len(words) != 2 or words[0] not in ("core", "rows", "cells", "macros"):
            raise InputError(f"{figures.where(index)}: unparsed area line")
        areas[words[0]] = number(words[1], figures.where(index))
    for index, words in figures.get("count"):
        if words[:1] != ["cells"] or len(words) != 2 or not words[1].isdigit():
            raise InputError(f"{figures.where(index)}: unparsed count line")
        areas["count"] = int(words[1])
    if set(areas) != {"core", "rows", "cells", "macros", "count"}:
        raise InputError(f"{path}: areas missing")
    return areas


# The partition counts cells and macros over its core. The top counts its own
# cells over the rows of its strips and channels, since the partitions fill
# the rest of its core.
def utilization(areas, level):
    if level == "partition":
        return 100 * (areas["cells"] + areas["macros"]) / areas["core"], "of the core"
    if areas["rows"] <= 0:
        raise InputError("the top has no rows")
    return 100 * areas["cells"] / areas["rows"], "of the rows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-floorplan", required=True)
    parser.add_argument("--partition-final", required=True)
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--top-final", required=True)
    parser.add_argument("--target", type=float, required=True, help="starting utilization of the partition, %%")
    parser.add_argument("--tolerance", type=float, required=True, help="points")
    options = parser.parse_args()

    report = Report("utilization")
    levels = [("partition", options.partition_floorplan, options.partition_final),
              ("top", options.top_floorplan, options.top_final)]
    for level, floorplan_path, final_path in levels:
        try:
            floorplan = read_areas(floorplan_path)
            final = read_areas(final_path)
            start, basis = utilization(floorplan, level)
            end, _ = utilization(final, level)
        except InputError as error:
            report.item(f"{level} inputs", False, str(error))
            continue

        text = f"{start:.2f}% {basis}, {floorplan['count']} cells of {floorplan['cells']:,.0f} um2"
        if level == "partition":
            report.item(f"{level} floorplan", abs(start - options.target) <= options.tolerance,
                        text + f" (target {options.target:g}% +/- {options.tolerance:g} point)")
        else:
            report.note(f"{level} floorplan", text)
        report.note(f"{level} final",
                    f"{end:.2f}% {basis}, {final['count']} cells of {final['cells']:,.0f} um2, "
                    f"{end - start:+.2f} points from the floorplan")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
