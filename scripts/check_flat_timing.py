#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack by mode, corner and path group
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, Report, check_annotation, number

KEYS = ("annotation", "unannotated", "partial", "slack", "group", "reset")


def slack_text(slack):
    return f"{slack:+.4f} ns"


# Setup and hold cover every path group but the asynchronous one, which
# holds recovery and removal
SIDES = {"setup": "setup", "hold": "hold", "recovery": "setup", "removal": "hold"}


def check_slack(report, session, figures):
    found = {}
    for index, words in figures.get("slack"):
        if len(words) != 2 or words[0] not in SIDES or words[0] in found:
            raise InputError(f"{figures.where(index)}: unparsed slack line")
        found[words[0]] = None if words[1] == "none" else number(words[1], figures.where(index))

    worst = {}
    for check in SIDES:
        if check not in found:
            raise InputError(f"{figures.path}: no {check} slack")
        slack = found[check]
        # The timer gives a huge slack when it finds no path at all
        if slack is not None and abs(slack) > 1e6:
            slack = None
        if slack is None:
            # A mode can leave every asynchronous pin to exceptions. In the
            # test modes the reset ports are judged on lines of their own.
            if check in ("setup", "hold"):
                report.item(f"{session} {check}", False, "no timed path")
            else:
                report.note(f"{session} {check}", "no timed path")
            continue
        report.item(f"{session} {check}", slack >= 0, slack_text(slack))
        side = SIDES[check]
        worst[side] = min(worst.get(side, slack), slack)
    return worst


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


# ============================================================================
# Reset ports
# ============================================================================

def reset_port(text):
    name, _, clock = text.partition(":")
    if not name or not clock or ":" in clock:
        raise argparse.ArgumentTypeError(f"{text!r} is not PORT:CLOCK")
    return name, clock


def read_resets(figures):
    domains = {}
    paths = {}
    for index, words in figures.get("reset"):
        where = figures.where(index)
        if len(words) == 6 and words[0] == "domain":
            port = words[1]
            if port in domains:
                raise InputError(f"{where}: domain of {port} given twice")
            if not all(word.isdigit() for word in words[3:]):
                raise InputError(f"{where}: unparsed reset line")
            reached, untimed_removal, untimed_recovery = (int(word) for word in words[3:])
            if untimed_removal > reached or untimed_recovery > reached:
                raise InputError(f"{where}: more untimed registers than reached ones")
            domains[port] = (words[2], reached, {"removal": untimed_removal, "recovery": untimed_recovery})
        elif len(words) in (4, 5) and words[0] in ("removal", "recovery"):
            key = (words[1], words[0])
            if key in paths:
                raise InputError(f"{where}: {words[0]} of {words[1]} given twice")
            if not words[2].isdigit():
                raise InputError(f"{where}: unparsed reset line")
            count = int(words[2])
            if len(words) == 4:
                if words[3] != "none" or count != 0:
                    raise InputError(f"{where}: unparsed reset line")
                paths[key] = (0, None, None)
            else:
                if count == 0:
                    raise InputError(f"{where}: a worst path among no endpoints")
                paths[key] = (count, number(words[3], where), words[4])
        else:
            raise InputError(f"{where}: unparsed reset line")
    return domains, paths


# In a test mode a reset port must reach registers of its own domain, and
# every one of them must be timed from the port and met. In other modes the
# ports are asynchronous and their lines are only shown.
def check_resets(report, session, figures, ports, judged):
    domains, paths = read_resets(figures)
    listed = {name for name, _ in ports}
    for port in set(domains) | {key[0] for key in paths}:
        if port not in listed:
            raise InputError(f"{figures.path}: reset lines for {port}, which is no listed reset port")

    for port, clock in ports:
        if port not in domains:
            raise InputError(f"{figures.path}: no domain line for the reset port {port}")
        found_clock, reached, untimed = domains[port]
        if found_clock != clock:
            raise InputError(f"{figures.path}: {port} is counted on {found_clock}, not {clock}")
        for check in ("removal", "recovery"):
            if (port, check) not in paths:
                raise InputError(f"{figures.path}: no {check} line for the reset port {port}")
            count, slack, endpoint = paths[(port, check)]
            if slack is None:
                text = "no timed endpoint"
            else:
                text = f"{slack_text(slack)} at {endpoint} over {count} endpoints"
            if reached == 0:
                text += f", reaches no {clock} register"
            else:
                text += f", {reached - untimed[check]} of {reached} reached {clock} registers timed"
            name = f"{session} {check} {port}"
            if not judged:
                report.note(name, text)
            else:
                met = slack is None or slack >= 0
                report.item(name, reached > 0 and untimed[check] == 0 and met, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--between-hold-min", type=float, required=True,
                        help="least hold slack in ns on the paths between the levels")
    parser.add_argument("--reset-port", type=reset_port, action="append", default=[],
                        help="reset port and the clock of its own domain, PORT:CLOCK")
    parser.add_argument("--test-mode", action="append", default=[],
                        help="mode in which the reset ports are timed from the tester")
    parser.add_argument("figures", nargs="+", help="figures file of one mode and corner, MODE_CORNER.fig")
    options = parser.parse_args()

    report = Report("flat timing")
    for path in options.figures:
        session = os.path.splitext(os.path.basename(path))[0]
        mode = session.split("_")[0]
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
            check_resets(report, session, figures, options.reset_port, mode in options.test_mode)
        except InputError as error:
            report.item(f"{session} inputs", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
