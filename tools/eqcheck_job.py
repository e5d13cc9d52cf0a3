#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : writes an eqcheck job for a netlist
# ============================================================================
"""Write the inputs and job file of one eqcheck run."""

import argparse
import os
import re
import shutil
import sys


def strip_output_ports(text, top, ports):
    """Turn the named output ports of the top module into plain wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_job: module {top} not found in the candidate")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    body_start = match.start() + len(match.group(1)) + len(kept) + len(match.group(3))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference written from the RTL")
    parser.add_argument("--candidate", required=True, help="gate netlist")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not args.clock:
        sys.exit("eqcheck_job: name every clock with --clock")
    boxes = args.golden + ".boxes"
    for path in [args.golden, boxes, args.candidate, *args.lib]:
        if not os.path.isfile(path):
            sys.exit(f"eqcheck_job: missing input {path}")
    if args.hints and not os.path.isdir(args.hints):
        sys.exit(f"eqcheck_job: missing hints folder {args.hints}")

    # eqcheck refuses inputs in its working folder or behind a symbolic link,
    # so they are copied one folder below the real working folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    shutil.copyfile(args.golden, os.path.join(inputs, "ref.v"))
    shutil.copyfile(boxes, os.path.join(inputs, "ref.v.boxes"))
    with open(args.candidate) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = strip_output_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    libraries = [os.path.realpath(lib) for lib in args.lib]

    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not NAME=0 or NAME=1")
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
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        lines.append("hints: ['in/hints']")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))


if __name__ == "__main__":
    main()
