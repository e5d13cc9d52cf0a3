#!/usr/bin/env python3
# ============================================================================
# metal_timing_selftest.py : bad inputs for release 1.3's timing trace
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="Run the timing trace of release 1.3 on its sign-off run against itself and on doctored "
                "copies of it, each of which must end as its case says. Run from the top of the repository.")
parser.add_argument("--run", required=True, help="sign-off folder of release 1.3's top")
parser.add_argument("--scratch", required=True, help="folder for the doctored copies")
parser.add_argument("--change-nets", required=True, help="nets that the change routed or cut")
parser.add_argument("--foreign-liberty", required=True, metavar="CORNER=FILE",
                    help="a cell Liberty that sign-off did not read at that corner")
parser.add_argument("trace", nargs=argparse.REMAINDER, help="-- and the trace's other arguments")
args = parser.parse_args()
trace_arguments = args.trace[1:] if args.trace[:1] == ["--"] else args.trace

MODE, CORNER = "func", "slow_1p08V_125C"
SLOW_TABLE = os.path.join("timing", MODE, CORNER, "sta.tsv")
SLOW_SPEF = os.path.join("parasitics", f"{CORNER}.spef")
SLOW_SCRIPT = os.path.join("timing", MODE, CORNER, "sta.tcl")
SHIFT_TABLE = os.path.join("timing", "shift", "typ_1p20V_25C", "sta.tsv")
FAST_SPEF = os.path.join("parasitics", "fast_1p32V_m40C.spef")

for needed in ("report.json", "timing", "parasitics"):
    if not os.path.exists(os.path.join(args.run, needed)):
        print(f"METAL TIMING SELFTEST FAIL {args.run} has no {needed}")
        sys.exit(1)

if os.path.isdir(args.scratch):
    shutil.rmtree(args.scratch)
os.makedirs(args.scratch)


def scratch(*names):
    return os.path.join(args.scratch, *names)


def fail(message):
    print(f"METAL TIMING SELFTEST FAIL {message}")
    sys.exit(1)


# ============================================================================
# Doctored runs
# ============================================================================
# A copy of the run holds links to the report, the timer's tables and
# scripts and the extractions, except for the files that an edit rewrites or
# that are left out
def run_copy(name, edits=None, leave_out=()):
    folder = scratch(name)
    files = ["report.json"]
    for mode in sorted(os.listdir(os.path.join(args.run, "timing"))):
        for corner in sorted(os.listdir(os.path.join(args.run, "timing", mode))):
            files.append(os.path.join("timing", mode, corner, "sta.tsv"))
            files.append(os.path.join("timing", mode, corner, "sta.tcl"))
    files += [os.path.join("parasitics", spef) for spef in sorted(os.listdir(os.path.join(args.run, "parasitics")))
              if spef.endswith(".spef")]
    for path in files:
        if path in leave_out:
            continue
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        edit = (edits or {}).get(path)
        if edit:
            with open(os.path.join(args.run, path)) as source, open(target, "w") as stream:
                edit(source, stream)
        else:
            os.symlink(os.path.abspath(os.path.join(args.run, path)), target)
    return folder


# Setup slack of one endpoint moved, in every line of the table
def move_setup(endpoint, change_ns):
    def edit(source, stream):
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == "setup" and fields[5] == endpoint:
                fields[4] = f"{float(fields[4]) + change_ns:.6f}"
                line = "\t".join(fields) + "\n"
            stream.write(line)
    return edit


def garble_first_slack(source, stream):
    done = False
    for line in source:
        if not done and line.startswith("slack\t"):
            fields = line.split("\t")
            fields[4] = fields[4] + "x"
            line = "\t".join(fields)
            done = True
        stream.write(line)


def cut_table(source, stream):
    for line in source:
        if line.rstrip("\n") != "end":
            stream.write(line)


# Total capacitance of the named nets raised by a thousandth of the file's
# unit, about 1 fF. The name map holds the names escaped.
def raise_nets(nets):
    def edit(source, stream):
        indices = set()
        for line in source:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]) and \
                    re.sub(r"\\(.)", r"\1", words[1]) in nets:
                indices.add(words[0])
            elif len(words) == 3 and words[0] == "*D_NET" and (words[1] in indices or words[1] in nets):
                line = f"*D_NET {words[1]} {float(words[2]) + 0.001:g}\n"
            stream.write(line)
    return edit


def garble_first_resistor(source, stream):
    section = None
    done = False
    for line in source:
        words = line.split()
        if words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
            section = words[0]
        elif not done and section == "*RES" and len(words) == 4:
            line = f"{words[0]} {words[1]} {words[2]}\n"
            done = True
        stream.write(line)


# A crossbar endpoint far from the register bank, well inside the setup
# table so that the worst slack stays where it is
def crossbar_endpoint():
    slacks = {}
    with open(os.path.join(args.run, SLOW_TABLE)) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == "setup" and fields[5].startswith("u_crossbar.g_slice"):
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if len(slacks) < 200:
        fail(f"{SLOW_TABLE} holds only {len(slacks)} crossbar setup endpoints")
    return sorted(slacks, key=lambda name: (slacks[name], name))[100]


# ============================================================================
# Cases
# ============================================================================
# Each case gives its runs, its exit code, the lines that its output must
# hold and its exact count of FAIL lines
TRACE = [sys.executable, "eco/trace_timing.py"] + trace_arguments
ENDPOINT = crossbar_endpoint()
FAR_NET = open(args.change_nets).read().split()[0]
FALL_TEXT = re.escape(f"{MODE} {CORNER} setup {ENDPOINT}: slack fell 20.0 ps")


def trace(name, before, after):
    return TRACE + ["--before", before, "--after", after, "--work", scratch(name, "timer")]


def run_case(title, command, status, patterns, fail_lines):
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    problems = []
    if result.returncode != status:
        problems.append(f"exit {result.returncode}, not {status}")
    for pattern in patterns:
        if not any(re.search(pattern, line) for line in lines):
            problems.append(f"no line matches {pattern}")
    failures = [line for line in lines if line.startswith("METAL TIMING FAIL")]
    if len(failures) != fail_lines:
        problems.append(f"{len(failures)} FAIL lines, not {fail_lines}")
    seconds = time.time() - started
    if problems:
        print(f"case {title}: WRONG after {seconds:.0f} s")
        for problem in problems:
            print(f"    {problem}")
        print("    output:")
        for line in lines[-40:]:
            print(f"      {line}")
        return False
    verdict = failures[0] if failures else next(line for line in lines if line.startswith("METAL TIMING PASS"))
    print(f"case {title}: as expected in {seconds:.0f} s")
    print(f"    {verdict}")
    return True


results = []
run = args.run

results.append(run_case(
    "release 1.3 against itself", trace("itself", run, run), 0,
    [rf"^Nets whose extraction changed at {CORNER}: 0 ", r"^Falls of more than 10 ps: 0$",
     r"^METAL TIMING PASS: no slack fell"], 0))

# Falls are made by raising release 1.2's slack, so that the timer still
# has release 1.3's own figures to agree with
results.append(run_case(
    "a setup fall of exactly 10 ps", trace("exactly_10ps", run_copy(
        "exactly_10ps", {SLOW_TABLE: move_setup(ENDPOINT, 0.010)}), run), 0,
    [rf"^Endpoints {MODE} {CORNER}: \d+ compared, 1 fell by at most 10 ps, 0 fell by more",
     r"^METAL TIMING PASS: no slack fell"], 0))

# A changed net away from the path must not explain the fall
far_before = run_copy("far_net_before", {SLOW_SPEF: raise_nets({FAR_NET}), SLOW_TABLE: move_setup(ENDPOINT, 0.020)})
results.append(run_case(
    f"a 20 ps setup fall at {ENDPOINT}, and only {FAR_NET} changed", trace("far_net", far_before, run), 1,
    [rf"^Nets whose extraction changed at {CORNER}: 1 ", rf"^  {re.escape(FAR_NET)} ",
     "^METAL TIMING FAIL " + FALL_TEXT + r" .*, and no net on its path changed$"], 1))

# The same fall with a data net of its path changed, as the timer gave it.
# Release 1.2 holds the raised figure, so the net lost capacitance.
path_nets = []
timer_nets = scratch("far_net", "timer", f"{MODE}_{CORNER}.nets")
if not os.path.isfile(timer_nets):
    fail(f"the timer left no {timer_nets}")
with open(timer_nets) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net" and fields[2] == "data":
            path_nets.append(fields[3])
if not path_nets:
    fail(f"the timer gave no data net on the path of {ENDPOINT}")
path_net = path_nets[len(path_nets) // 2]
near_before = run_copy("path_net_before", {SLOW_SPEF: raise_nets({FAR_NET, path_net}),
                                           SLOW_TABLE: move_setup(ENDPOINT, 0.020)})
results.append(run_case(
    f"the same fall with {path_net} of its path changed", trace("path_net", near_before, run), 0,
    ["^fall   " + FALL_TEXT, rf"^       changed on its path: {re.escape(path_net)} \(data, -1\.120 fF\)$",
     r"^Timer against sign-off on 1 traced paths: largest difference [+-]0\.\d+ ps ",
     r"^METAL TIMING PASS: every fall"], 0))

# Release 1.3's table 5 ps below what the timer gives for the same path
results.append(run_case(
    "a sign-off slack that the timer does not give", trace("disagree", near_before, run_copy(
        "disagree", {SLOW_TABLE: move_setup(ENDPOINT, -0.005)})), 1,
    [rf"^METAL TIMING FAIL {MODE} {CORNER} setup {re.escape(ENDPOINT)}: the timer's slack .* is \+5\.0 ps "
     r"off sign-off's"], 1))

# The kit's cell Liberty, which sign-off does not read, stops the timer run,
# so the fall is left untraced as well
results.append(run_case(
    "a cell Liberty that sign-off did not read",
    trace("foreign_liberty", near_before, run) + ["--liberty", args.foreign_liberty], 1,
    [rf"^METAL TIMING FAIL {MODE} {CORNER}: sign-off did not read the timer's Liberty ",
     "^METAL TIMING FAIL " + FALL_TEXT + r" .*, and its path was not timed$"], 2))

results.append(run_case(
    "sign-off's timing script missing", trace("no_script", near_before, run_copy(
        "no_script", leave_out={SLOW_SCRIPT})), 1,
    [rf"^METAL TIMING FAIL .*{re.escape(SLOW_SCRIPT)}: No such file",
     "^METAL TIMING FAIL " + FALL_TEXT + r" .*, and its path was not timed$"], 2))

results.append(run_case(
    "an extraction missing", trace("no_spef", run, run_copy("no_spef", leave_out={FAST_SPEF})), 1,
    [r"^METAL TIMING FAIL .*fast_1p32V_m40C\.spef: No such file"], 1))

results.append(run_case(
    "a garbled slack line", trace("garbled_slack", run, run_copy(
        "garbled_slack", {SHIFT_TABLE: garble_first_slack})), 1,
    [r"^METAL TIMING FAIL .*shift/typ_1p20V_25C/sta\.tsv line \d+: '[^']*x' is not a number"], 1))

results.append(run_case(
    "a table without its end line", trace("cut_table", run, run_copy("cut_table", {SHIFT_TABLE: cut_table})), 1,
    [r"^METAL TIMING FAIL .*shift/typ_1p20V_25C/sta\.tsv: no end line"], 1))

results.append(run_case(
    "a garbled resistor line", trace("garbled_spef", run_copy(
        "garbled_spef", {FAST_SPEF: garble_first_resistor}), run), 1,
    [r"^METAL TIMING FAIL .*fast_1p32V_m40C\.spef line \d+: unparsed line in net "], 1))

results.append(run_case(
    "no report", trace("no_report", run, run_copy("no_report", leave_out={"report.json"})), 1,
    [r"^METAL TIMING FAIL .*report\.json: no slack check"], 1))

if not all(results):
    fail(f"{results.count(False)} of {len(results)} cases ended otherwise than expected")
print(f"METAL TIMING SELFTEST PASS: {len(results)} cases")
