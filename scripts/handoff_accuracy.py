#!/usr/bin/env python3
# ============================================================================
# handoff_accuracy.py : slack through the timing views against flat
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, number

KEYS = ("annotation", "unannotated", "partial", "slack", "pin")
DIRECTIONS = ("inward", "outward")
DELAYS = ("max", "min")
CHECKS = ("setup", "hold", "recovery", "removal")
TITLE = "Accuracy of the timing views"


def check_name(role, delay):
    """Check of a path end as the table names it. A path through a view ends
    at a setup or hold arc, and output and gating checks count with setup
    and hold."""
    if delay == "max":
        return "recovery" if "recovery" in role else "setup"
    return "removal" if "removal" in role else "hold"


def read_session(path, flat):
    """Worst path through each boundary pin: (direction, pin, delay) gives
    None where no timed path passes, else (role, slack, start, end)."""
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

    pins = {}
    for index, words in figures.get("pin"):
        if len(words) not in (4, 7) or words[0] not in DIRECTIONS or words[2] not in DELAYS:
            raise InputError(f"{figures.where(index)}: unparsed pin line")
        key = (words[0], words[1], words[2])
        if key in pins:
            raise InputError(f"{figures.where(index)}: {' '.join(key)} given twice")
        if len(words) == 4:
            if words[3] != "none":
                raise InputError(f"{figures.where(index)}: unparsed pin line")
            pins[key] = None
        else:
            pins[key] = (words[3], number(words[4], figures.where(index)), words[5], words[6])
    if not pins:
        raise InputError(f"{path}: no boundary pin")
    for direction in DIRECTIONS:
        if not any(key[0] == direction for key in pins):
            raise InputError(f"{path}: no {direction} pin")
    return pins


class Summary:
    """Worst slack, optimism and pessimism of one group of compared pins"""

    def __init__(self):
        self.pins = 0
        self.flat = None
        self.views = None
        self.optimism = None
        self.pessimism = None

    def add(self, flat, views, pin):
        self.pins += 1
        self.flat = flat if self.flat is None else min(self.flat, flat)
        self.views = views if self.views is None else min(self.views, views)
        error = views - flat
        if self.optimism is None or error > self.optimism[0]:
            self.optimism = (error, pin)
        if self.pessimism is None or error < self.pessimism[0]:
            self.pessimism = (error, pin)


def compare(level, session, flat, views, bound):
    """Summaries by check and the faults of one session pair"""
    summaries = {check: Summary() for check in CHECKS}
    faults = []
    extra = 0
    for key in sorted(set(flat) | set(views)):
        direction, pin, delay = key
        if key not in flat or key not in views:
            side = "flat" if key not in flat else "views"
            faults.append(f"{level} {session}: {direction} pin {pin} is missing from the {side} session")
            continue
        flat_path, views_path = flat[key], views[key]
        if flat_path is None and views_path is None:
            continue
        if views_path is None:
            check = check_name(flat_path[0], delay)
            faults.append(f"{level} {session}: {check} through {pin} untimed through the views, "
                          f"flat slack {flat_path[1]:+.3f} ns ({flat_path[2]} to {flat_path[3]})")
            continue
        if flat_path is None:
            extra += 1
            continue
        check = check_name(flat_path[0], delay)
        flat_slack, views_slack = flat_path[1], views_path[1]
        summaries[check].add(flat_slack, views_slack, pin)
        error = views_slack - flat_slack
        if error > bound:
            faults.append(f"{level} {session}: {check} through {pin} optimistic by {error:.3f} ns, "
                          f"views {views_slack:+.3f}, flat {flat_slack:+.3f} "
                          f"({flat_path[2]} to {flat_path[3]})")
        if views_slack >= 0.0 > flat_slack:
            faults.append(f"{level} {session}: {check} through {pin} passes through the views "
                          f"({views_slack:+.3f} ns) and fails flat ({flat_slack:+.3f} ns)")
    return summaries, faults, extra


def text(value):
    return "--" if value is None else f"{value:+.3f}"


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
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLAT", "VIEWS"),
                        help="level whose views are judged, and the folders of its flat and views figures")
    parser.add_argument("--session", action="append", required=True, help="MODE_CORNER of one session pair")
    parser.add_argument("--bound", type=float, default=0.010, help="largest optimism allowed, in ns")
    parser.add_argument("--output", required=True, help="report to write")
    options = parser.parse_args()

    session_rows = [["Level", "Mode", "Corner", "Check", "Pins", "Worst flat", "Worst views",
                     "Optimism", "Pessimism", "Most optimistic pin"]]
    totals = {}
    unread = []
    faults = []
    extras = {}
    for level, flat_dir, views_dir in options.level:
        for session in options.session:
            mode, _, corner = session.partition("_")
            try:
                flat = read_session(os.path.join(flat_dir, session + ".fig"), True)
                views = read_session(os.path.join(views_dir, session + ".fig"), False)
            except InputError as error:
                unread.append(str(error))
                continue
            summaries, session_faults, extra = compare(level, session, flat, views, options.bound)
            faults += session_faults
            extras[level] = extras.get(level, 0) + extra
            for check in CHECKS:
                summary = summaries[check]
                total = totals.setdefault((level, check), Summary())
                if summary.pins == 0:
                    session_rows.append([level, mode, corner, check, "0", "--", "--", "--", "--", ""])
                    continue
                total.pins += summary.pins
                for error, pin in (summary.optimism, summary.pessimism):
                    if total.optimism is None or error > total.optimism[0]:
                        total.optimism = (error, f"{pin} ({mode} {corner})")
                    if total.pessimism is None or error < total.pessimism[0]:
                        total.pessimism = (error, f"{pin} ({mode} {corner})")
                session_rows.append([level, mode, corner, check, str(summary.pins),
                                     text(summary.flat), text(summary.views),
                                     text(summary.optimism[0]), text(summary.pessimism[0]),
                                     summary.optimism[1]])

    if unread:
        for message in unread:
            print(f"FAIL {message}")
        print(f"views accuracy: FAIL, figures of {len(unread)} session pairs unread")
        return 1

    total_rows = [["Level", "Check", "Pins", "Worst optimism", "Where", "Worst pessimism", "Where"]]
    for level, _, _ in options.level:
        for check in CHECKS:
            total = totals.get((level, check))
            if total is None or total.pins == 0:
                total_rows.append([level, check, "0", "--", "", "--", ""])
                continue
            total_rows.append([level, check, str(total.pins), text(total.optimism[0]), total.optimism[1],
                               text(total.pessimism[0]), total.pessimism[1]])

    bound_ps = round(options.bound * 1000)
    lines = [
        ".. Generated by scripts/handoff_accuracy.py from the timing sessions of make handoff. Do not edit.",
        "",
        "=" * len(TITLE),
        TITLE,
        "=" * len(TITLE),
        "",
        "Each level was timed in every mode at every corner twice, with the same",
        "constraints: once with its blocks as their hand-off timing views of that",
        "corner, and once flat, with the routed netlists and sign-off parasitics of",
        "both levels. The partition is judged in the top, at its four instances. The",
        "top is judged at its own ports, placed alone in a wrapper whose port budgets",
        "count from the clock edge at the ports. For every boundary pin, the worst",
        "path into the block through the pin and the worst path out of it from the",
        "pin are compared by their slack. The error is the views' slack less the",
        "flat slack, so a positive error is optimism. The check is that of the flat",
        "path. A view may be optimistic by at most "
        f"{bound_ps} ps on any pin, and no path",
        "that passes through the views may fail flat. Counted from the clock edge,",
        "the top's input hold budgets leave out its clock tree, so that its flat",
        "hold and removal slack at the inputs is negative here. Sign-off counts",
        "them from the mean clock arrival.",
        "",
        "The following table gives the worst optimism and pessimism of each level",
        "and check over all modes and corners, in ns.",
        "",
    ]
    lines += table(total_rows)
    lines += [
        "",
        "The following table gives each mode and corner, in ns. Pins counts the",
        "compared pins and sides.",
        "",
    ]
    lines += table(session_rows)
    if extras:
        lines += ["", "Paths that only the views time (pessimistic, not judged): " +
                  ", ".join(f"{level} {count}" for level, count in extras.items()) + "."]
    lines += ["", f"Faults past the bound: {len(faults)}."]
    if faults:
        lines += [""] + [f"- {fault}" for fault in faults]

    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(table(total_rows)))
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more in {options.output}")
    if faults:
        print(f"views accuracy: FAIL, {len(faults)} faults, written to {options.output}")
        return 1
    print(f"views accuracy: PASS, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
