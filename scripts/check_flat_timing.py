#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack of both levels by mode and corner
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, Report, check_annotation, number

KEYS = ("annotation", "unannotated", "partial", "slack", "boundary")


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


def check_boundary(report, session, figures, patterns):
    found = {}
    for index, words in figures.get("boundary"):
        if len(words) not in (3, 5) or words[0] not in ("setup", "hold"):
            raise InputError(f"{figures.where(index)}: unparsed boundary line")
        key = (words[1], words[0])
        if key in found:
            raise InputError(f"{figures.where(index)}: {words[1]} {words[0]} given twice")
        if len(words) == 3:
            if words[2] != "none":
                raise InputError(f"{figures.where(index)}: unparsed boundary line")
            found[key] = None
        else:
            found[key] = (number(words[2], figures.where(index)), words[3], words[4])

    for pattern in patterns:
        for side in ("setup", "hold"):
            name = f"{session} {side} {pattern}"
            if (pattern, side) not in found:
                raise InputError(f"{figures.path}: no {side} path through {pattern}")
            path = found[(pattern, side)]
            if path is None:
                report.item(name, False, "no timed path through these pins")
                continue
            slack, start, end = path
            report.item(name, slack >= 0, f"{slack_text(slack)}, {start} to {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", action="append", default=[],
                        help="pin pattern between the levels whose paths are reported")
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
            check_slack(report, session, figures)
            check_boundary(report, session, figures, options.boundary)
        except InputError as error:
            report.item(f"{session} inputs", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
