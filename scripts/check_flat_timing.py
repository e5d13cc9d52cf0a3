#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack by mode, corner and path group
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, Report, check_annotation, number

KEYS = ("annotation", "unannotated", "partial", "slack", "group")


def slack_text(slack):
    return f"{slack:+.4f} ns"


def check_slack(report, session, figures):
    found = {}
    for index, words in figures.get("slack"):
        if len(words) != 2 or words[0] not in ("setup", "hold") or words[0] in found:
            raise InputError(f"{figures.where(index)}: unparsed slack line")
        found[words[0]] = number(words[1], figures.where(index))
    for side in ("setup", "hold"):
        if side not in found:
            raise InputError(f"{figures.path}: no {side} slack")
        slack = found[side]
        # The timer gives a huge slack when it finds no path at all
        if abs(slack) > 1e6:
            report.item(f"{session} {side}", False, "no timed path")
        else:
            report.item(f"{session} {side}", slack >= 0, slack_text(slack))
    return found


# Paths between the levels, inside the partitions and inside the top
GROUPS = ("between", "partitions", "top")


def check_groups(report, session, figures, between_hold_min, worst):
    found = {}
    for index, words in figures.get("group"):
        if len(words) not in (3, 5) or words[0] not in ("setup", "hold") or words[1] not in GROUPS:
            raise InputError(f"{figures.where(index)}: unparsed group line")
        key = (words[1], words[0])
        if key in found:
            raise InputError(f"{figures.where(index)}: {words[1]} {words[0]} given twice")
        if len(words) == 3:
            if words[2] != "none":
                raise InputError(f"{figures.where(index)}: unparsed group line")
            found[key] = None
        else:
            found[key] = (number(words[2], figures.where(index)), words[3], words[4])

    for side in ("setup", "hold"):
        slacks = []
        for group in GROUPS:
            name = f"{session} {side} {group}"
            if (group, side) not in found:
                raise InputError(f"{figures.path}: no {side} line for the paths {group}")
            path = found[(group, side)]
            if path is None:
                report.item(name, False, "no timed path in this group")
                continue
            slack, start, end = path
            slacks.append(slack)
            bound = between_hold_min if (group, side) == ("between", "hold") else 0.0
            text = f"{slack_text(slack)}, {start} to {end}"
            if bound > 0:
                text += f" (at least {slack_text(bound)})"
            report.item(name, slack >= bound, text)

        # The groups together hold every path, so their worst is the session's
        if slacks and side in worst and abs(min(slacks) - worst[side]) > 0.00005:
            raise InputError(f"{figures.path}: worst {side} slack {worst[side]:+.4f} lies in no group "
                             f"(worst of the groups {min(slacks):+.4f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--between-hold-min", type=float, required=True,
                        help="least hold slack in ns on the paths between the levels")
    parser.add_argument("figures", nargs="+", help="figures file of one mode and corner, MODE_CORNER.fig")
    options = parser.parse_args()

    report = Report("flat timing")
    for path in options.figures:
        session = os.path.splitext(os.path.basename(path))[0]
        try:
            figures = Figures(path, KEYS)
            problems = figures.problems()
            if problems:
                log = os.path.splitext(path)[0] + ".log"
                report.item(f"{session} inputs", False, f"{'; '.join(problems)} (see {log})")
                continue
            inputs = dict(words[:2] for _, words in figures.get("input") if len(words) == 2)
            report.note(f"{session} parasitics", f"{inputs.get('partition_spef')} in each partition, "
                                                 f"{inputs.get('top_spef')} at the top")
            check_annotation(report, f"{session} annotation", figures)
            worst = check_slack(report, session, figures)
            check_groups(report, session, figures, options.between_hold_min, worst)
        except InputError as error:
            report.item(f"{session} inputs", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
