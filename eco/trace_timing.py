#!/usr/bin/env python3
# ============================================================================
# trace_timing.py : metal-only change's slack falls and their nets
# ============================================================================

import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time

# A fall of exactly 10 ps passes. The margin is half the last digit of the
# timer's table, to keep float rounding out of the verdict.
FALL_LIMIT_NS = 0.010
ROUNDING_NS = 0.5e-6

# The timer reads what sign-off read, so its slack on a traced path may
# differ from sign-off's by rounding alone
AGREEMENT_LIMIT_NS = 0.001

# Extracted figures that differ by no more than this are the same wire
CAP_LIMIT_FF = 0.01
RES_LIMIT_OHM = 0.01

SLACK_TEXT = re.compile(r"(\S+) ns \(at least [^)]*\), (.+)$")
SIGNOFF_LIBERTY = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
ESCAPE = re.compile(r"\\(.)")

# Report checks timed from the clock network alone
CLOCK_CHECKS = {"pulse_width", "min_period", "max_skew"}
REPORT_ROLES = {
    "setup": ("setup", "max"), "hold": ("hold", "min"),
    "recovery": ("recovery", "max"), "removal": ("removal", "min"),
    "output_setup": ("output setup", "max"), "output_hold": ("output hold", "min"),
    "gating_setup": ("clock gating setup", "max"), "gating_hold": ("clock gating hold", "min"),
}

GATING_CHECKS = {"clock gating setup": "gating_setup", "clock gating hold": "gating_hold"}

TIMER_TIMEOUT_S = 1800
ROLES = ("launch_clock", "reference_clock", "data", "capture_clock", "clock")


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a number")
    return value


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ============================================================================
# Sign-off runs
# ============================================================================
# Worst slack by mode, corner and check, with its path as the report gives it
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        level = report["top"]
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no slack check ({error})")

    worst = {}
    for item in items:
        try:
            check, mode, corner = item["name"].split("/")
            match = SLACK_TEXT.match(item["text"])
        except (KeyError, TypeError, AttributeError, ValueError):
            raise InputError(f"{path}: unparsed slack item {item!r}")
        if not match:
            raise InputError(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        slack = number(match.group(1), f"{path} {item['name']}")
        ends = match.group(2).split("; ")[0].split(" to ")
        worst[(mode, corner, check)] = (slack, ends[-1], ends[0] if len(ends) == 2 else "-")
    if not worst:
        raise InputError(f"{path}: the slack check has no items")
    return level, worst


# Slack of each endpoint by check, from the timer's table of one mode and
# corner, and the reference register of each clock's port budgets. Pulse
# width takes the worst of the pin's high and low phases.
def read_endpoints(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    endpoints = {}
    references = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{where}: unparsed slack line")
            role, side, start = fields[2], fields[1], fields[6]
            check = GATING_CHECKS.get(role, role.replace(" ", "_"))
            slack, endpoint = number(fields[4], where), fields[5]
        elif fields[0] == "width":
            if len(fields) != 3:
                raise InputError(f"{where}: unparsed width line")
            role, side, start = "pulse width", "max", "-"
            check, slack, endpoint = "pulse_width", number(fields[1], where), fields[2]
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{where}: unparsed reference line")
            references[fields[1]] = fields[2]
            continue
        else:
            ended = ended or fields[0] == "end"
            continue
        table = endpoints.setdefault(check, {})
        if endpoint not in table or slack < table[endpoint]["slack"]:
            table[endpoint] = {"slack": slack, "role": role, "side": side, "start": start}
    if not ended:
        raise InputError(f"{path}: no end line, the table is cut")
    return endpoints, references


# Liberty files that sign-off read at one mode and corner, as its script
# for that run lists them
def signoff_liberty(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tcl")
    match = SIGNOFF_LIBERTY.search("\n".join(read_lines(path)))
    if not match:
        raise InputError(f"{path}: no list of the Liberty files that sign-off read")
    return {os.path.realpath(name) for name in re.findall(r'"([^"]+)"', match.group(1))}


# ============================================================================
# Extraction
# ============================================================================
# Total capacitance, total resistance and coupling to each other net, in fF
# and ohm, for every net of a SPEF file. Coupling nodes are named by a pin,
# a port or a node of the other net, which is resolved once every net's
# connections have been read.
def read_spef(path):
    names = {}
    nets = {}
    pin_nets = {}
    units = {}
    section = "header"
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    def name_of(token):
        return ESCAPE.sub(r"\1", names.get(token, token))

    with stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            where = f"{path} line {line_number}"

            # Inside a net
            if current is not None:
                if keyword == "*END":
                    current = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                    pin_nets[name_of_node(words[1], name_of)] = current
                elif section == "*CONN" and keyword == "*N":
                    continue
                elif section == "*CAP" and len(words) == 3:
                    number(words[2], where)
                elif section == "*CAP" and len(words) == 4:
                    nets[current]["nodes"].append((words[1], words[2], number(words[3], where)))
                elif section == "*RES" and len(words) == 4:
                    nets[current]["res"] += number(words[3], where)
                else:
                    raise InputError(f"{where}: unparsed line in net {current}")

            # Header, name map and ports
            elif keyword == "*D_NET" and len(words) == 3:
                current = name_of(words[1])
                if current in nets:
                    raise InputError(f"{where}: net {current} given twice")
                nets[current] = {"cap": number(words[2], where), "res": 0.0, "nodes": []}
                section = None
            elif keyword in ("*NAME_MAP", "*PORTS") and len(words) == 1:
                section = keyword
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword) and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif section == "header" and re.fullmatch(r"\*[A-Z_]+", keyword):
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    units[keyword] = words[1:]
            else:
                raise InputError(f"{where}: unparsed line")
    if current is not None:
        raise InputError(f"{path}: the file ends inside net {current}")
    if not nets:
        raise InputError(f"{path}: no nets")

    try:
        cap_scale = float(units["*C_UNIT"][0]) * CAP_UNITS[units["*C_UNIT"][1].upper()]
        res_scale = float(units["*R_UNIT"][0]) * RES_UNITS[units["*R_UNIT"][1].upper()]
    except (KeyError, IndexError, ValueError):
        raise InputError(f"{path}: unparsed units {units}")

    def net_of(node):
        node = name_of_node(node, name_of)
        if node in pin_nets:
            return pin_nets[node]
        owner = node.rsplit(":", 1)[0]
        if owner in nets:
            return owner
        raise InputError(f"{path}: coupling node {node} belongs to no net")

    figures = {}
    for net, record in nets.items():
        coupling = collections.defaultdict(float)
        for first, second, value in record["nodes"]:
            first_net, second_net = net_of(first), net_of(second)
            other = second_net if first_net == net else first_net
            if other != net:
                coupling[other] += value * cap_scale
        figures[net] = (record["cap"] * cap_scale, record["res"] * res_scale, dict(coupling))
    return figures


def name_of_node(token, name_of):
    if ":" in token:
        owner, pin = token.rsplit(":", 1)
        return f"{name_of(owner)}:{pin}"
    return name_of(token)


# Nets whose total capacitance, total resistance or coupling to any other
# net moved by more than the limits, with both sets of figures
def changed_nets(before, after):
    changed = {}
    for net in sorted(set(before) | set(after)):
        old, new = before.get(net), after.get(net)
        if old is None or new is None:
            changed[net] = (old, new, [])
            continue
        coupling = []
        for other in set(old[2]) | set(new[2]):
            change = new[2].get(other, 0.0) - old[2].get(other, 0.0)
            if abs(change) > CAP_LIMIT_FF:
                coupling.append((abs(change), other, old[2].get(other, 0.0), new[2].get(other, 0.0)))
        if abs(new[0] - old[0]) > CAP_LIMIT_FF or abs(new[1] - old[1]) > RES_LIMIT_OHM or coupling:
            changed[net] = (old, new, sorted(coupling, reverse=True))
    return changed


def spef_pair(before_path, after_path):
    return changed_nets(read_spef(before_path), read_spef(after_path))


# ============================================================================
# Timer runs
# ============================================================================
# One run of the timer for a mode and corner of the later release, which
# answers every request of that mode and corner with the nets of its path
def run_timer(args, mode, corner, requests, work):
    stem = os.path.join(work, f"{mode}_{corner}")
    with open(stem + ".requests", "w") as stream:
        for request in requests:
            stream.write("\t".join(request) + "\n")
    environment = dict(os.environ,
                       LIBERTY_FILES=" ".join(args.liberty_by_corner[corner]),
                       NETLIST_FILE=args.netlist, DESIGN=args.design,
                       SPEF_FILE=os.path.join(args.after, "parasitics", f"{corner}.spef"),
                       SDC_FILE=args.sdc_by_mode[mode], REQUESTS=stem + ".requests",
                       RESULTS=stem + ".nets")
    if os.path.exists(stem + ".nets"):
        os.remove(stem + ".nets")
    command = args.timer.split() + ["-exit", args.script]
    started = time.time()
    try:
        with open(stem + ".log", "w") as log:
            subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                           timeout=TIMER_TIMEOUT_S, check=False)
    except subprocess.TimeoutExpired:
        raise InputError(f"{mode} {corner}: the timer ran past {TIMER_TIMEOUT_S} s, see {stem}.log")
    except OSError as error:
        raise InputError(f"{mode} {corner}: cannot start {command[0]}: {error.strerror}")
    return read_timer(stem, mode, corner), time.time() - started


def read_timer(stem, mode, corner):
    results = {"paths": {}, "nets": collections.defaultdict(list), "none": {}}
    ended = False
    for line_number, line in enumerate(read_lines(stem + ".nets"), 1):
        fields = line.split("\t")
        where = f"{stem}.nets line {line_number}"
        if fields[0] == "path" and len(fields) == 7:
            results["paths"][fields[1]] = {"slack": number(fields[2], where), "start": fields[3],
                                           "pinned": fields[4] == "1", "launch": fields[5],
                                           "capture": fields[6]}
        elif fields[0] == "clock" and len(fields) == 2:
            results["paths"][fields[1]] = {"slack": None, "start": "-", "pinned": True,
                                           "launch": "-", "capture": "-"}
        elif fields[0] == "net" and len(fields) == 4:
            results["nets"][fields[1]].append((fields[2], fields[3]))
        elif fields[0] == "none" and len(fields) == 3:
            results["none"][fields[1]] = fields[2]
        elif fields[0] == "error" and len(fields) == 2:
            raise InputError(f"{mode} {corner}: the timer stopped: {fields[1]}")
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            raise InputError(f"{where}: unparsed line")
    if not ended:
        raise InputError(f"{mode} {corner}: the timer stopped before the end, see {stem}.log")
    return results


# ============================================================================
# Report
# ============================================================================
def show_cap(figure):
    return "-" if figure is None else f"{figure[0]:.3f}"


def show_res(figure):
    return "-" if figure is None else f"{figure[1]:.2f}"


def short_change(change):
    old, new, _ = change
    if old is None:
        return "new"
    if new is None:
        return "removed"
    return f"{new[0] - old[0]:+.3f} fF"


# Largest change of total capacitance first, new and removed nets ahead
def cap_change(change):
    old, new, _ = change
    return math.inf if old is None or new is None else abs(new[0] - old[0])


def print_changed(corner, changed, change_list):
    print()
    print(f"Nets whose extraction changed at {corner}: {len(changed)} "
          f"(limits {CAP_LIMIT_FF:g} fF and {RES_LIMIT_OHM:g} ohm)")
    if changed:
        width = max(24, max(len(net) for net in changed))
        print(f"  {'net':{width}s} {'C_before_fF':>12s} {'C_after_fF':>12s} {'R_before_ohm':>13s} "
              f"{'R_after_ohm':>13s} {'coupled':>8s}  largest coupling change (fF)")
        for net, (old, new, coupling) in changed.items():
            largest = f"{coupling[0][1]} {coupling[0][2]:.3f} to {coupling[0][3]:.3f}" if coupling else "-"
            print(f"  {net:{width}s} {show_cap(old):>12s} {show_cap(new):>12s} {show_res(old):>13s} "
                  f"{show_res(new):>13s} {len(coupling):8d}  {largest}")
    if change_list is not None:
        unchanged = [net for net in change_list if net not in changed]
        print(f"  nets of the change: {len(change_list)}, changed in the extraction: "
              f"{len(change_list) - len(unchanged)}" + (f", unchanged: {' '.join(unchanged)}" if unchanged else ""))


def write_nets(path, changed):
    with open(path, "w") as stream:
        stream.write("corner\tnet\tfigure\tother_net\tbefore\tafter\n")
        for corner, nets in changed.items():
            for net, (old, new, coupling) in nets.items():
                for figure, index in (("cap_ff", 0), ("res_ohm", 1)):
                    before = "-" if old is None else f"{old[index]:.4f}"
                    after = "-" if new is None else f"{new[index]:.4f}"
                    if before != after:
                        stream.write(f"{corner}\t{net}\t{figure}\t-\t{before}\t{after}\n")
                for _, other, before, after in sorted(coupling, key=lambda entry: entry[1]):
                    stream.write(f"{corner}\t{net}\tcoupling_ff\t{other}\t{before:.4f}\t{after:.4f}\n")


# ============================================================================
# Steps
# ============================================================================
# The report gives five significant digits, so a worst slack is judged with
# half a unit of the last one on each side
def report_rounding(value):
    if value == 0:
        return ROUNDING_NS
    return 0.5 * 10 ** (math.floor(math.log10(abs(value))) - 4)


def compare_worst(args, before, after, level, failures):
    earlier, later = args.releases
    print(f"Worst slack of {level}, release {earlier} against release {later}")
    print(f"  {'mode':8s} {'corner':16s} {'check':14s} {'before_ns':>10s} {'after_ns':>10s} "
          f"{'change_ps':>10s}  worst endpoint after")
    worst_falls = []
    for key in list(before) + [key for key in after if key not in before]:
        mode, corner, check = key
        if key not in before or key not in after:
            failures.append(f"{mode} {corner} {check}: no worst slack in release "
                            f"{earlier if key not in before else later}")
            continue
        old, new = before[key][0], after[key][0]
        change = new - old
        print(f"  {mode:8s} {corner:16s} {check:14s} {old:10.5g} {new:10.5g} {1e3 * change:+10.1f}  {after[key][1]}")
        if change < -FALL_LIMIT_NS - report_rounding(old) - report_rounding(new):
            worst_falls.append((key, old, after[key]))
    return worst_falls


def compare_endpoints(args, pairs, failures):
    falls = {}
    references = {}
    for mode, corner in pairs:
        try:
            old, _ = read_endpoints(args.before, mode, corner)
            new, references[(mode, corner)] = read_endpoints(args.after, mode, corner)
        except InputError as error:
            failures.append(str(error))
            continue
        counts = collections.Counter()
        for check in sorted(set(old) | set(new)):
            old_slacks, new_slacks = old.get(check, {}), new.get(check, {})
            counts["new"] += len(set(new_slacks) - set(old_slacks))
            for endpoint, record in sorted(old_slacks.items()):
                if endpoint not in new_slacks:
                    counts["gone"] += 1
                    failures.append(f"{mode} {corner} {check} {endpoint}: timed in release "
                                    f"{args.releases[0]}, not in {args.releases[1]}")
                    continue
                counts["compared"] += 1
                change = new_slacks[endpoint]["slack"] - record["slack"]
                if change >= 0:
                    continue
                if change >= -FALL_LIMIT_NS - ROUNDING_NS:
                    counts["small"] += 1
                    continue
                counts["large"] += 1
                falls[(mode, corner, check, endpoint)] = dict(new_slacks[endpoint], before=record["slack"],
                                                              after=new_slacks[endpoint]["slack"],
                                                              rounding=ROUNDING_NS)
        print(f"Endpoints {mode} {corner}: {counts['compared']} compared, {counts['small']} fell by at most "
              f"{1e3 * FALL_LIMIT_NS:g} ps, {counts['large']} fell by more, {counts['gone']} no longer timed, "
              f"{counts['new']} new")
    return falls, references


# A worst slack that fell is traced at its endpoint, which the endpoint
# tables also hold unless the endpoint is new or its check is one of the
# report's own
def add_worst_falls(worst_falls, falls, failures):
    for (mode, corner, check), old_slack, (new_slack, endpoint, start) in worst_falls:
        if (mode, corner, check, endpoint) in falls:
            continue
        if check in CLOCK_CHECKS:
            role, side, start = "pulse width", "max", "-"
        elif check in REPORT_ROLES:
            role, side = REPORT_ROLES[check]
        else:
            failures.append(f"{mode} {corner} {check}: the worst slack fell, and the check has no path to trace")
            continue
        falls[(mode, corner, check, endpoint)] = {"slack": new_slack, "role": role, "side": side,
                                                  "start": start, "before": old_slack, "after": new_slack,
                                                  "rounding": report_rounding(new_slack)}


def extraction_changes(args, corners, failures):
    changed = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {corner: pool.submit(spef_pair, os.path.join(args.before, "parasitics", f"{corner}.spef"),
                                    os.path.join(args.after, "parasitics", f"{corner}.spef"))
                for corner in corners}
        for corner, job in jobs.items():
            try:
                changed[corner] = job.result()
            except InputError as error:
                failures.append(str(error))
    return changed


# One timer run for each mode and corner with a fall, which also gives
# the clock paths of the port budgets' reference registers
def time_paths(args, falls, changed, references, failures):
    requests_by_pair = collections.defaultdict(list)
    for index, ((mode, corner, check, endpoint), record) in enumerate(sorted(falls.items())):
        kind = "clock" if check in CLOCK_CHECKS else "path"
        record["request"] = str(index)
        requests_by_pair[(mode, corner)].append((record["request"], kind, record["side"], record["role"], endpoint,
                                         record["start"] or "-"))
    traced = {}
    shown = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {}
        for (mode, corner), requests in requests_by_pair.items():
            if corner not in changed or (mode, corner) not in references:
                continue
            if mode not in args.sdc_by_mode or corner not in args.liberty_by_corner:
                failures.append(f"{mode} {corner}: no constraints or Liberty given for the timer")
                continue

            # The timer reads no Liberty file that sign-off did not
            try:
                read = signoff_liberty(args.after, mode, corner)
            except InputError as error:
                failures.append(str(error))
                continue
            foreign = [lib for lib in args.liberty_by_corner[corner] if os.path.realpath(lib) not in read]
            if foreign:
                failures.append(f"{mode} {corner}: sign-off did not read the timer's Liberty {' '.join(foreign)}")
                continue
            if corner not in shown:
                shown.add(corner)
                print(f"  Liberty at {corner}, as sign-off read it: "
                      + ", ".join(args.liberty_by_corner[corner]))

            requests = requests + [(f"reference:{clock}", "reference", "max", "-", pin, "-")
                                   for clock, pin in sorted(references[(mode, corner)].items())]
            jobs[(mode, corner)] = pool.submit(run_timer, args, mode, corner, requests, args.work)
        for (mode, corner), job in jobs.items():
            try:
                traced[(mode, corner)], seconds = job.result()
            except InputError as error:
                failures.append(str(error))
                continue
            count = len(requests_by_pair[(mode, corner)])
            print(f"  timer run {mode} {corner}: {count} {'path' if count == 1 else 'paths'}, {seconds:.0f} s")
    return traced


def judge_falls(falls, traced, changed, failures):
    largest = collections.Counter()
    differences = []
    for (mode, corner, check, endpoint), record in sorted(falls.items()):
        name = f"{mode} {corner} {check} {endpoint}"
        text = (f"slack fell {1e3 * (record['before'] - record['after']):.1f} ps "
                f"({record['before']:.4f} to {record['after']:.4f} ns)")
        results = traced.get((mode, corner))
        if results is None:
            failures.append(f"{name}: {text}, and its path was not timed")
            continue
        request = record["request"]
        if request in results["none"] or request not in results["paths"]:
            failures.append(f"{name}: {text}, and the timer found no path: "
                            f"{results['none'].get(request, 'no answer')}")
            continue
        path = results["paths"][request]
        nets = list(results["nets"][request])

        # Port paths count from the reference register's clock
        if "/" not in path["start"] and path["launch"] != "-":
            nets += results["nets"].get(f"reference:{path['launch']}", [])
        if "/" not in endpoint and path["capture"] != "-":
            nets += results["nets"].get(f"reference:{path['capture']}", [])
        nets = list(dict.fromkeys(nets))

        causes = {}
        for role, net in nets:
            if net in changed[corner]:
                causes.setdefault(net, role.replace("_", " "))
        roles = collections.Counter(role for role, _ in nets)
        shape = ", ".join(f"{roles[role]} {role.replace('_', ' ')}" for role in ROLES if roles[role])
        where = f"path from {path['start']}" if path["start"] != "-" else "clock paths of the pin"
        if path["slack"] is not None:
            where += f", timer slack {path['slack']:.4f} ns"
            difference = path["slack"] - record["after"]
            differences.append((abs(difference), difference, name))
            if abs(difference) > AGREEMENT_LIMIT_NS + record["rounding"]:
                failures.append(f"{name}: the timer's slack {path['slack']:.4f} ns is "
                                f"{1e3 * difference:+.1f} ps off sign-off's {record['after']:.4f} ns")
        print(f"fall   {name}: {text}")
        print(f"       {where}, nets: {shape or 'none'}")
        if not path["pinned"]:
            print(f"       the timer's worst path does not pass the sign-off's startpoint {record['start']}")
        if causes:
            ranked = sorted(causes.items(), key=lambda item: -cap_change(changed[corner][item[0]]))
            largest[ranked[0][0]] += 1
            print(f"       changed on its path: " + ", ".join(f"{net} ({role}, {short_change(changed[corner][net])})"
                                                          for net, role in ranked))
        else:
            failures.append(f"{name}: {text}, and no net on its path changed")

    if largest:
        print()
        print("Falls by the changed net of largest capacitance change on the path")
        for net, count in largest.most_common():
            print(f"  {net:40s} {count:5d}")

    if differences:
        _, worst, name = max(differences)
        print()
        print(f"Timer against sign-off on {len(differences)} traced paths: largest difference "
              f"{1e3 * worst:+.3f} ps ({name}), limit {1e3 * AGREEMENT_LIMIT_NS:g} ps")


def pairs_of(items, parser, what):
    found = collections.defaultdict(list)
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            parser.error(f"{item!r} is not {what}=FILE")
        found[key].append(value)
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Compare the slack of a later release's sign-off run of the top with an earlier one's, "
                    f"and trace every fall of more than {1e3 * FALL_LIMIT_NS:g} ps to the nets of its path "
                    "whose extraction changed. The path is the later release's, from a run of the timer "
                    "on the routed netlist with the sign-off run's parasitics and Liberty, whose slack "
                    "must agree with sign-off's.")
    parser.add_argument("--before", required=True, metavar="FOLDER", help="sign-off folder of the earlier release")
    parser.add_argument("--after", required=True, metavar="FOLDER", help="sign-off folder of the later release")
    parser.add_argument("--releases", required=True, nargs=2, metavar=("EARLIER", "LATER"),
                        help="names of the two releases, such as 1.2 1.3")
    parser.add_argument("--netlist", required=True, help="routed netlist of the later release")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="Liberty file of a sign-off corner, one that sign-off read there; "
                             "give each file of each corner")
    parser.add_argument("--timer", required=True, help="command of the static timer")
    parser.add_argument("--script", required=True, help="the timer's path script")
    parser.add_argument("--work", required=True, help="folder for the timer's requests, results and logs")
    parser.add_argument("--change-nets", metavar="FILE", help="nets that the change routed or cut, one a line")
    parser.add_argument("--nets", metavar="FILE",
                        help="table of every changed figure of every changed net, by corner")
    parser.add_argument("--jobs", type=int, default=3, help="timer runs and file readers at once")
    args = parser.parse_args()
    args.sdc_by_mode = {mode: files[-1] for mode, files in pairs_of(args.sdc, parser, "MODE").items()}
    args.liberty_by_corner = pairs_of(args.liberty, parser, "CORNER")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    failures = []

    # Worst slack
    try:
        level, before = read_report(args.before)
        after_level, after = read_report(args.after)
        if after_level != level:
            raise InputError(f"{args.after} is {after_level}, {args.before} is {level}")
    except InputError as error:
        print(f"METAL TIMING FAIL {error}")
        return 1
    worst_falls = compare_worst(args, before, after, level, failures)

    # Endpoints
    print()
    pairs = list(dict.fromkeys((mode, corner) for mode, corner, _ in list(before) + list(after)))
    falls, references = compare_endpoints(args, pairs, failures)
    add_worst_falls(worst_falls, falls, failures)

    # Changed nets of each corner
    change_list = None
    if args.change_nets:
        try:
            change_list = [line.strip() for line in read_lines(args.change_nets) if line.strip()]
        except InputError as error:
            failures.append(str(error))
    corners = list(dict.fromkeys(corner for _, corner in pairs))
    changed = extraction_changes(args, corners, failures)
    for corner in corners:
        if corner in changed:
            print_changed(corner, changed[corner], change_list)
    if args.nets:
        write_nets(args.nets, changed)

    # Paths of the falls in the later release
    print()
    print(f"Falls of more than {1e3 * FALL_LIMIT_NS:g} ps: {len(falls)}")
    traced = time_paths(args, falls, changed, references, failures)
    judge_falls(falls, traced, changed, failures)

    # Verdict
    print()
    print(f"Compared in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"METAL TIMING FAIL {failure}")
    if failures:
        return 1
    if falls:
        print(f"METAL TIMING PASS: every fall of more than {1e3 * FALL_LIMIT_NS:g} ps has a changed net on its path")
    else:
        print(f"METAL TIMING PASS: no slack fell by more than {1e3 * FALL_LIMIT_NS:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
