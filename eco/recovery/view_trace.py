#!/usr/bin/env python3
# ============================================================================
# view_trace.py : slack falls at the top traced to the partition's arcs
# ============================================================================

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

CELL = "beacon_group"

# An arc whose table moved by more than this at some point counts as changed
ARC_LIMIT_NS = 0.001

UNTRACED = re.compile(r"^METAL TIMING FAIL (\S+) (\S+) (\S+) (\S+): (slack fell .*), and no net on its path changed$")
FAILURE = re.compile(r"^METAL TIMING FAIL ")
VERDICT = re.compile(r"^METAL TIMING (PASS|FAIL)")
GATING_CHECKS = {"clock gating setup": "gating_setup", "clock gating hold": "gating_hold"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
# Partition pins on each net of the top: net -> [(instance, pin)]
def partition_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    pins = collections.defaultdict(list)
    found = 0
    for match in re.finditer(rf"^\s*{CELL}\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        found += 1
        instance = match.group(1).lstrip("\\")
        for pin, connection in CONNECTION.findall(match.group(2)):
            if connection.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in connection[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[net].append((instance, f"{pin}[{bit}]"))
            elif connection:
                pins[connection.lstrip("\\")].append((instance, pin))
    if not found:
        raise InputError(f"{path}: no instance of {CELL}")
    return pins


def read_view(path):
    try:
        return liberty.cell_pins(path, CELL)[1]
    except liberty.LibertyError as error:
        raise InputError(str(error))


# Largest change of any table of any arc of a pin between two views
def pin_change(name, before, after):
    if name not in before or name not in after:
        return None, "the pin is missing in a view"
    largest, where = 0.0, "no arc"
    new_arcs = {(arc.related, arc.kind, arc.early): arc for arc in after[name].arcs}
    for arc in before[name].arcs:
        key = (arc.related, arc.kind, arc.early)
        if key not in new_arcs:
            return None, f"arc {arc.kind} from {arc.related} is missing in the later view"
        for table, values in arc.tables.items():
            if table not in new_arcs[key].tables:
                continue
            changes = [new_arcs[key].tables[table].at(first, second) - value
                       for first, second, value in values.points()]
            change = max(changes, key=abs)
            if abs(change) > abs(largest):
                largest, where = change, f"{arc.kind}{' early' if arc.early else ''} {table}"
    return largest, where


def read_requests(work, mode, corner):
    stem = os.path.join(work, f"{mode}_{corner}")
    requests = {}
    paths = {}
    nets = collections.defaultdict(list)
    for suffix in (".requests", ".nets"):
        if not os.path.isfile(stem + suffix):
            raise InputError(f"{stem}{suffix}: missing")
    for line in open(stem + ".requests").read().splitlines():
        fields = line.split("\t")
        if len(fields) == 6:
            requests[fields[0]] = fields
    for line in open(stem + ".nets").read().splitlines():
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 7:
            paths[fields[1]] = fields
        elif fields[0] == "net" and len(fields) == 4:
            nets[fields[1]].append((fields[2], fields[3]))
    return requests, paths, nets


# ============================================================================
# Tracing
# ============================================================================
def trace(args):
    lines = []
    failures = []
    try:
        text = open(args.trace).read().splitlines()
    except OSError as error:
        print(f"RECOVERY TIMING FAIL {args.trace}: {error.strerror}")
        return 1
    if not any(VERDICT.match(line) for line in text):
        print(f"RECOVERY TIMING FAIL {args.trace}: the trace ended without a verdict")
        return 1

    untraced = []
    for line in text:
        match = UNTRACED.match(line)
        if match:
            untraced.append(match.groups())
        elif FAILURE.match(line):
            failures.append(line[len("METAL TIMING FAIL "):])
        if not VERDICT.match(line):
            lines.append(line)

    before_views, after_views = {}, {}
    pins_of_net = {}
    if untraced:
        try:
            pins_of_net = partition_pins(args.netlist)
            for given, views in ((args.before_view, before_views), (args.after_view, after_views)):
                for item in given:
                    corner, _, path = item.partition("=")
                    views[corner] = read_view(path)
        except InputError as error:
            failures.append(str(error))
            untraced_left = [f"{mode} {corner} {check} {endpoint}: {text}, and no net on its path changed"
                             for mode, corner, check, endpoint, text in untraced]
            return verdict(lines, failures + untraced_left, 0)

    if untraced:
        lines.append("")
        lines.append(f"Falls with no changed net, traced to the partition's arcs "
                     f"(release 1.2's views against release 1.4's, limit {1e3 * ARC_LIMIT_NS:g} ps)")
    traced = 0
    cache = {}
    instances = {owner for owners in pins_of_net.values() for owner, _ in owners}
    for mode, corner, check, endpoint, text in untraced:
        name = f"{mode} {corner} {check} {endpoint}"
        if corner not in before_views or corner not in after_views:
            failures.append(f"{name}: {text}, and no views of {corner} were given")
            continue
        try:
            requests, paths, nets = cache.setdefault((mode, corner), read_requests(args.work, mode, corner))
        except InputError as error:
            failures.append(f"{name}: {text}, and {error}")
            continue
        request = next((fields[0] for fields in requests.values()
                        if fields[4] == endpoint
                        and GATING_CHECKS.get(fields[3], fields[3].replace(" ", "_")) == check), None)
        if request is None or request not in paths:
            failures.append(f"{name}: {text}, and the timer's path was not found")
            continue
        path = paths[request]
        on_path = list(nets[request])
        if "/" not in path[3] and path[5] != "-":
            on_path += nets.get(f"reference:{path[5]}", [])
        if "/" not in endpoint and path[6] != "-":
            on_path += nets.get(f"reference:{path[6]}", [])

        pins = set()
        for role, net in on_path:
            for instance, pin in pins_of_net.get(net, []):
                pins.add((instance, pin, role.replace("_", " ")))
        for point, role in ((endpoint, "endpoint"), (path[3], "startpoint")):
            instance, _, pin = point.partition("/")
            if pin and instance in instances:
                pins.add((instance, pin, role))

        causes = []
        for instance, pin, role in sorted(pins):
            change, where = pin_change(pin, before_views[corner], after_views[corner])
            if change is None:
                causes.append((float("inf"), f"{instance}/{pin} ({role}, {where})"))
            elif abs(change) > ARC_LIMIT_NS:
                causes.append((abs(change), f"{instance}/{pin} ({role}, {where} {1e3 * change:+.1f} ps)"))
        lines.append(f"fall   {name}: {text}")
        if causes:
            traced += 1
            lines.append("       arcs moved on its path: " + ", ".join(text for _, text in sorted(causes, reverse=True)))
        else:
            crossed = ", ".join(f"{instance}/{pin}" for instance, pin, _ in sorted(pins)) or "none"
            lines.append(f"       partition pins on its path: {crossed}")
            failures.append(f"{name}: {text}, and neither a net nor a partition arc on its path changed")
    return verdict(lines, failures, traced)


def verdict(lines, failures, traced):
    lines.append("")
    for failure in failures:
        lines.append(f"RECOVERY TIMING FAIL {failure}")
    if failures:
        lines.append(f"RECOVERY TIMING FAIL: {len(failures)} falls or inputs not traced")
    elif traced:
        lines.append(f"RECOVERY TIMING PASS: every fall of more than 10 ps has a changed net or, "
                     f"for {traced} of them, a moved partition arc on its path")
    else:
        lines.append("RECOVERY TIMING PASS: every fall of more than 10 ps has a changed net on its path")
    print("\n".join(lines))
    return 1 if failures else 0


# ============================================================================
# Self-test
# ============================================================================
# A trace that left one fall untraced at the data pin and clock pin of
# u_group0, judged with the views of two releases (traced), with release
# 1.2's views on both sides (not traced), with a second failure of another
# kind, and with no trace at all
def selftest(args):
    folder = args.selftest
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "timer"))
    pins_of_net = partition_pins(args.netlist)
    mode, corner = "func", args.before_view[0].split("=")[0]
    nets = {pin: net for net, owners in pins_of_net.items() for instance, pin in owners
            if instance == "u_group0" and pin in ("clk_core", "hw_data[0]")}
    if len(nets) != 2:
        print(f"VIEW TRACE SELFTEST FAIL {args.netlist}: u_group0's clk_core and hw_data[0] nets not found")
        return 1
    with open(os.path.join(folder, "timer", f"{mode}_{corner}.requests"), "w") as stream:
        stream.write("0\tpath\tmax\tsetup\tu_group0/hw_data[0]\t-\n")
    with open(os.path.join(folder, "timer", f"{mode}_{corner}.nets"), "w") as stream:
        stream.write("path\t0\t1.000000\tu_host_ingress/launch\t1\tclk_core\tclk_core\n")
        stream.write(f"net\t0\tdata\t{nets['hw_data[0]']}\n")
        stream.write(f"net\t0\tcapture_clock\t{nets['clk_core']}\nend\n")
    fall = (f"METAL TIMING FAIL {mode} {corner} setup u_group0/hw_data[0]: slack fell 25.0 ps "
            f"(1.0250 to 1.0000 ns), and no net on its path changed")
    other = f"METAL TIMING FAIL {mode} {corner} hold u_group0/hw_data[1]: slack fell 12.0 ps, and its path was not timed"
    cases = [
        ("traced", [fall], args.after_view, 0, "RECOVERY TIMING PASS"),
        ("same_views", [fall], args.before_view, 1, "neither a net nor a partition arc on its path changed"),
        ("other_failure", [fall, other], args.after_view, 1, "and its path was not timed"),
        ("no_trace", None, args.after_view, 1, "No such file"),
    ]
    results = []
    for case, failures, after, status, words in cases:
        trace_file = os.path.join(folder, f"{case}.txt")
        if failures is not None:
            with open(trace_file, "w") as stream:
                stream.write("\n".join(failures + ["METAL TIMING FAIL"]) + "\n")
        command = [sys.executable, os.path.abspath(__file__), "--trace", trace_file,
                   "--work", os.path.join(folder, "timer"), "--netlist", args.netlist]
        command += [argument for view in args.before_view for argument in ("--before-view", view)]
        command += [argument for view in after for argument in ("--after-view", view)]
        run = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, f"{case}.log"), "w") as stream:
            stream.write(run.stdout + run.stderr)
        if run.returncode != status or words not in run.stdout:
            print(run.stdout)
            print(f"VIEW TRACE SELFTEST FAIL {case}: expected exit {status} with '{words}'")
            return 1
        verdict_line = [line for line in run.stdout.splitlines() if line.startswith("RECOVERY TIMING")][-1]
        results.append(f"{case:14s} {'passes' if status == 0 else 'fails'} as it must: {verdict_line}")
    print("\n".join(results))
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Take the falls that release 1.3's timing trace left with no changed net on their path, "
                    "and trace each to a partition pin on its path whose arcs moved between two releases' "
                    "views. Every other failure of the trace stands.")
    parser.add_argument("--trace", help="output of the timing trace")
    parser.add_argument("--work", help="the trace's timer folder")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--before-view", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--after-view", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the self-test in FOLDER")
    args = parser.parse_args()
    if args.selftest:
        try:
            return selftest(args)
        except InputError as error:
            print(f"VIEW TRACE SELFTEST FAIL {error}")
            return 1
    if not args.trace or not args.work:
        parser.error("--trace and --work are needed")
    return trace(args)


if __name__ == "__main__":
    sys.exit(main())
