#!/usr/bin/env python3
# ============================================================================
# handoff_accuracy.py : slack through the partition views against flat
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, number

KEYS = ("annotation", "unannotated", "partial", "slack", "boundary")
DIRECTIONS = ("inward", "outward")
SIDES = ("setup", "hold")
TITLE = "Accuracy of the partition timing views"


def read_session(path, flat):
    """Worst slack of the whole design and of each direction across the
    partition pins, by check. None stands for no timed path."""
    figures = Figures(path, KEYS)
    problems = figures.problems()
    if problems:
        log = os.path.splitext(path)[0] + ".log"
        raise InputError(f"{path}: {'; '.join(problems)} (see {log})")

    if flat:
        counts = {}
        for index, words in figures.get("annotation"):
            if len(words) != 2 or words[0] not in ("unannotated", "partial") or not words[1].isdigit():
                raise InputError(f"{figures.where(index)}: unparsed annotation line")
            counts[words[0]] = int(words[1])
        if set(counts) != {"unannotated", "partial"}:
            raise InputError(f"{path}: the annotation counts are missing")
        if any(counts.values()):
            raise InputError(f"{path}: {counts['unannotated']} loaded nets without parasitics, "
                             f"{counts['partial']} with part")

    slack = {}
    for index, words in figures.get("slack"):
        if len(words) != 2 or words[0] not in SIDES or ("design", words[0]) in slack:
            raise InputError(f"{figures.where(index)}: unparsed slack line")
        value = number(words[1], figures.where(index))
        # The timer gives a huge slack when it finds no path at all
        slack[("design", words[0])] = None if abs(value) > 1e6 else value

    for index, words in figures.get("boundary"):
        if len(words) not in (3, 5) or words[0] not in SIDES or words[1] not in DIRECTIONS:
            raise InputError(f"{figures.where(index)}: unparsed boundary line")
        key = (words[1], words[0])
        if key in slack:
            raise InputError(f"{figures.where(index)}: {words[1]} {words[0]} given twice")
        if len(words) == 3:
            if words[2] != "none":
                raise InputError(f"{figures.where(index)}: unparsed boundary line")
            slack[key] = None
        else:
            slack[key] = number(words[2], figures.where(index))

    for scope in ("design",) + DIRECTIONS:
        for side in SIDES:
            if (scope, side) not in slack:
                raise InputError(f"{path}: no {side} slack for {scope}")
    return slack


def text(value):
    return "none" if value is None else f"{value:+.3f}"


def difference(views, flat):
    if views is None or flat is None:
        return "--"
    return f"{views - flat:+.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' figures")
    parser.add_argument("--views", required=True, help="folder of the figures timed through the views")
    parser.add_argument("--session", action="append", required=True, help="MODE_CORNER of one session pair")
    parser.add_argument("--output", required=True, help="report to write")
    options = parser.parse_args()

    rows = [["Mode", "Corner", "Check", "Design flat", "Design views",
             "Inward flat", "Inward views", "Inward error", "Outward flat", "Outward views", "Outward error"]]
    failed = []
    for session in options.session:
        mode, _, corner = session.partition("_")
        try:
            flat = read_session(os.path.join(options.flat, session + ".fig"), True)
            views = read_session(os.path.join(options.views, session + ".fig"), False)
        except InputError as error:
            failed.append(str(error))
            continue
        for side in SIDES:
            row = [mode, corner, side, text(flat[("design", side)]), text(views[("design", side)])]
            for direction in DIRECTIONS:
                row += [text(flat[(direction, side)]), text(views[(direction, side)]),
                        difference(views[(direction, side)], flat[(direction, side)])]
            rows.append(row)

    if failed:
        for message in failed:
            print(f"FAIL {message}")
        print(f"views accuracy: FAIL, figures of {len(failed)} of {len(options.session)} sessions unread")
        return 1

    lines = [
        ".. Generated by scripts/handoff_accuracy.py from the timing sessions of make handoff. Do not edit.",
        "",
        "=" * len(TITLE),
        TITLE,
        "=" * len(TITLE),
        "",
        "The top was timed in each mode at each corner twice, with the same hand-off",
        "constraints and the top's own parasitics: once with every partition as its",
        "hand-off timing view of that corner, and once flat, with the partition's",
        "routed netlist and parasitics in each instance. The following table gives",
        "the worst slack in ns of the whole design and of the paths into and out of",
        "the partitions. The error is the views' slack less the flat slack, so a",
        "positive error means that the views are optimistic. The whole design's",
        "flat figure includes the paths inside the partitions, which the views do",
        "not show.",
        "",
    ]
    lines += table(rows)
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(table(rows)))
    print(f"views accuracy: written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
