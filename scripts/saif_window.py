#!/usr/bin/env python3
# ============================================================================
# saif_window.py : activity of a window from two runs of one simulation
# ============================================================================
# The simulator counts from a start time to the end of the run. Two runs of
# the same simulation, one counting from the window's start and one from its
# end, differ by exactly the window's counts. Without the second run the
# window ends with the run. Instances of the bench's own counters, bound
# into the design, are left out.

import argparse
import fnmatch
import sys

from saif_nets import SaifError, header, parse, unescape

STATES = ("T0", "T1", "TX", "TC")


def kept(group, dropped):
    return not (group[0] == "INSTANCE" and any(fnmatch.fnmatchcase(unescape(group[1]), name) for name in dropped))


def net_states(instance, path, table, dropped):
    for group in instance[2:]:
        if not isinstance(group, list) or not group:
            raise SaifError(f"unexpected item in instance {path}")
        if not kept(group, dropped):
            continue
        if group[0] == "INSTANCE":
            net_states(group, f"{path}/{unescape(group[1])}", table, dropped)
        elif group[0] == "NET":
            for net in group[1:]:
                states = {}
                for state in net[1:]:
                    if not isinstance(state, list) or len(state) != 2:
                        raise SaifError(f"unexpected state of net {net[0]} in {path}")
                    states[state[0]] = int(state[1])
                if set(states) != set(STATES):
                    raise SaifError(f"net {net[0]} in {path} has states {sorted(states)}")
                table[f"{path}/{net[0]}"] = states
        else:
            raise SaifError(f"unexpected group {group[0]} in instance {path}")


def read(path, dropped):
    with open(path) as handle:
        saif = parse(handle.read())
    scale, unit = header(saif, "TIMESCALE")
    duration = int(header(saif, "DURATION")[0])
    instances = [group for group in saif[1:] if isinstance(group, list) and group[:1] == ["INSTANCE"]]
    if len(instances) != 1:
        raise SaifError(f"{len(instances)} top instances")
    table = {}
    net_states(instances[0], unescape(instances[0][1]), table, dropped)
    return saif, f"{scale} {unit}", duration, table


# The window's file keeps the order and nesting of the start run's file
def write(handle, instance, path, window, depth, dropped):
    handle.write(f"{'  ' * depth}(INSTANCE {instance[1]}\n")
    for group in instance[2:]:
        if not kept(group, dropped):
            continue
        if group[0] == "INSTANCE":
            write(handle, group, f"{path}/{unescape(group[1])}", window, depth + 1, dropped)
        else:
            handle.write(f"{'  ' * depth}  (NET\n")
            for net in group[1:]:
                states = window[f"{path}/{net[0]}"]
                text = " ".join(f"({state} {states[state]})" for state in STATES)
                handle.write(f"{'  ' * depth}    ({net[0]} {text})\n")
            handle.write(f"{'  ' * depth}  )\n")
    handle.write(f"{'  ' * depth})\n")


def main():
    parser = argparse.ArgumentParser(description="window activity from two runs")
    parser.add_argument("start", help="activity counted from the window's start")
    parser.add_argument("end", nargs="?", help="activity counted from the window's end")
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--drop", action="append", default=[], help="instance names to leave out (patterns)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        start_saif, start_scale, start_duration, start = read(args.start, args.drop)
        if args.end:
            _, end_scale, end_duration, end = read(args.end, args.drop)
        else:
            end_scale, end_duration = start_scale, 0
            end = {name: {state: 0 for state in STATES} for name in start}
        if start_scale != "1 ps" or end_scale != "1 ps":
            raise SaifError(f"time scales {start_scale} and {end_scale}, 1 ps expected")
        duration = start_duration - end_duration
        if duration != args.to_ps - args.from_ps:
            raise SaifError(f"the runs differ by {duration} ps, the window is {args.to_ps - args.from_ps} ps")
        if set(start) != set(end):
            raise SaifError(f"the runs hold different nets ({len(set(start) ^ set(end))} in one only)")

        window = {}
        for name, states in start.items():
            counted = {state: states[state] - end[name][state] for state in STATES}
            if min(counted.values()) < 0:
                raise SaifError(f"net {name} counts less from the start than from the end: {counted}")
            if counted["T0"] + counted["T1"] + counted["TX"] != duration:
                raise SaifError(f"net {name} states add up to {counted['T0'] + counted['T1'] + counted['TX']}"
                                f" ps of {duration}")
            window[name] = counted
    except (OSError, SaifError, ValueError) as error:
        print(f"SAIF WINDOW FAIL: {error}")
        return 1

    top = [group for group in start_saif[1:] if isinstance(group, list) and group[:1] == ["INSTANCE"]][0]
    with open(args.output, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        handle.write("(PROGRAM_NAME \"scripts/saif_window.py\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        handle.write(f"(DURATION {duration})\n")
        write(handle, top, unescape(top[1]), window, 0, args.drop)
        handle.write(")\n")
    unknown = sum(1 for states in window.values() if states["TX"])
    print(f"{len(window)} nets, window {args.from_ps} to {args.to_ps} ps, {unknown} nets unknown for part of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
