#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck jobs for netlists and their verdicts
# ============================================================================
"""Write the inputs and job file of one eqcheck run, or run it and judge it."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ============================================================================
# Candidate copy
# ============================================================================
def strip_output_ports(text, top, ports):
    """Turn the named output ports of the top module into plain wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        fail(f"module {top} not found in the candidate")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    body_start = match.start() + len(match.group(1)) + len(kept) + len(match.group(3))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", body, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def drop_cells(text, patterns):
    """Remove the instances of cells that carry no logic (fill, decap, tap, antenna)."""
    kept = []
    dropped = {}
    skipping = False
    for line in text.splitlines(keepends=True):
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        match = INSTANCE_START.match(line)
        if match and match.group(1) not in KEYWORDS:
            cell = match.group(1)
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                dropped[cell] = dropped.get(cell, 0) + 1
                skipping = not line.rstrip().endswith(");")
                continue
        kept.append(line)
    return "".join(kept), dropped


# ============================================================================
# Job file
# ============================================================================
def write_job(args):
    if not args.clock:
        fail("name every clock with --clock")
    boxes = args.golden + ".boxes"
    for path in [args.golden, boxes, args.candidate, *args.lib]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.hints and not os.path.isdir(args.hints):
        fail(f"missing hints folder {args.hints}")

    # eqcheck refuses inputs in its working folder or behind a symbolic link,
    # so they are copied one folder below the real working folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "summary.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    shutil.copyfile(args.golden, os.path.join(inputs, "ref.v"))
    shutil.copyfile(boxes, os.path.join(inputs, "ref.v.boxes"))
    with open(args.candidate) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = strip_output_ports(netlist, args.top, args.remove_port)
    dropped = {}
    if args.drop_cell:
        netlist, dropped = drop_cells(netlist, args.drop_cell)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    with open(os.path.join(inputs, "dropped.txt"), "w") as listing:
        for cell, count in sorted(dropped.items()):
            listing.write(f"{cell:<24} {count:>7}\n")

    libraries = [os.path.realpath(lib) for lib in args.lib]

    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.no_guess:
        lines.append("no_guess: true")
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        lines.append("hints: ['in/hints']")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if args.mem:
        lines.append(f"budget_rss_gb: {args.mem}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))


# ============================================================================
# Run and verdict
# ============================================================================
def run_job(args):
    work = os.path.realpath(args.work)
    if not os.path.isfile(os.path.join(work, "job.yaml")):
        fail(f"no job.yaml in {work}")
    for stale in ("report.json", "eqcheck.log", "run.log", "summary.txt"):
        path = os.path.join(work, stale)
        if os.path.exists(path):
            os.remove(path)

    # The checker keeps its own wall budget. A run that outlives it by far is
    # stopped here and fails.
    with open(os.path.join(work, "job.yaml")) as job:
        budget = re.search(r"^budget_wall_s: (\d+)", job.read(), re.M)
    limit = 2 * int(budget.group(1)) + 120 if budget else None
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            status = subprocess.run([args.tool, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start

    report = None
    report_path = os.path.join(work, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as found:
            report = json.load(found)

    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if report is None:
        problems.append("no report")
    lines = [f"{'netlist':<22} {args.name}", f"{'exit':<22} {status}"]
    dropped_path = os.path.join(work, "in", "dropped.txt")
    if os.path.isfile(dropped_path):
        with open(dropped_path) as listing:
            counts = [line.split() for line in listing if line.strip()]
        total = sum(int(count) for _, count in counts)
        lines.append(f"{'cells taken out':<22} {total} ({', '.join(f'{cell} {count}' for cell, count in counts)})")
    if report is not None:
        comparison = report.get("comparison", {})
        compared = comparison.get("compare_points_compared", 0)
        comparable = comparison.get("compare_points_comparable", 0)
        if report.get("verdict") != "EQUIVALENT":
            problems.append(f"verdict {report.get('verdict')}")
        if compared == 0 or compared != comparable:
            problems.append(f"{compared} of {comparable} points compared")
        lines += [
            f"{'verdict':<22} {report.get('verdict')}",
            f"{'points compared':<22} {compared} of {comparable}",
            f"{'outputs compared':<22} {report.get('counted', {}).get('outputs_compared')}",
            f"{'box pins compared':<22} {report.get('counted', {}).get('box_pins_compared')}",
        ]
        for design in report.get("designs", []):
            points = design.get("compare_points", {})
            for key in ("open", "broken", "one_sided"):
                if points.get(key):
                    problems.append(f"{points[key]} {key} points in the {design.get('role')}")
            lines.append(f"{'points ' + str(design.get('role')):<22} {points.get('collected')} collected, "
                         f"{points.get('open')} open, {points.get('broken')} broken")
        resources = report.get("resources", {})
        lines += [
            f"{'wall':<22} {seconds:.1f} s",
            f"{'cpu':<22} {resources.get('cpu_s')} s",
            f"{'peak memory':<22} {resources.get('peak_rss_mb')} MB",
            f"{'threads':<22} {resources.get('hardware_threads')}",
        ]
        if report.get("why"):
            lines.append(f"{'why':<22} {report['why']}")
        for reason in report.get("reasons", []):
            lines += [f"{reason.get('code')} {item}" for item in reason.get("objects", [])]
        for difference in comparison.get("differences", []):
            lines.append(f"difference at {difference.get('golden')} (candidate {difference.get('candidate')}), "
                         f"frame {difference.get('frames')}")
        # Undecided, failing and unpaired points
        diagnosis = report.get("diagnosis") or {}
        if diagnosis.get("undecided"):
            lines.append(f"{'undecided':<22} {diagnosis['undecided']}")
        for key in ("failing", "suspects", "unmatched"):
            for item in diagnosis.get(key, [])[:args.list]:
                lines.append(f"{key} {json.dumps(item, sort_keys=True)}")
        if report.get("claim"):
            lines.append(f"claim: {report['claim']}")

    verdict = "PASS" if not problems else "FAIL (" + ", ".join(problems) + ")"
    lines.append(f"equivalence of {args.name}: {verdict}")
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not problems else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="copy the inputs and write job.yaml")
    write.add_argument("--top", required=True)
    write.add_argument("--golden", required=True, help="reference written from the RTL")
    write.add_argument("--candidate", required=True, help="gate netlist")
    write.add_argument("--work", required=True, help="working folder")
    write.add_argument("--lib", action="append", default=[])
    write.add_argument("--clock", action="append", default=[])
    write.add_argument("--const", action="append", default=[], help="NAME=0 or NAME=1")
    write.add_argument("--remove-port", action="append", default=[])
    write.add_argument("--drop-cell", action="append", default=[], help="cell name pattern")
    write.add_argument("--no-guess", action="store_true")
    write.add_argument("--hints", help="stages folder of the synthesis run")
    write.add_argument("--wall", type=int, default=3600)
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--mem", type=int, help="memory budget in GB")
    write.set_defaults(handler=write_job)

    run = commands.add_parser("run", help="run job.yaml and judge its report")
    run.add_argument("--work", required=True)
    run.add_argument("--name", required=True, help="netlist named in the summary")
    run.add_argument("--tool", default="eqcheck")
    run.add_argument("--list", type=int, default=20, help="items of the diagnosis printed")
    run.set_defaults(handler=run_job)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
