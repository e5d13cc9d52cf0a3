#!/usr/bin/env python3
# ============================================================================
# eq_points.py : eqcheck sweep of a job, point by point
# ============================================================================
"""Run a written eqcheck job again as a sweep, register by register, and
write the points that it leaves in a list that names no tool."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# The sweep pairs registers one to one and lists every point that it cannot
# prove. no_guess is left out, because with it a sweep that leaves no point
# ends on the registers that it paired by behaviour instead of in a proof,
# and a wrong pair can only show up as a point that differs.
SWEEP_KEYS = ["mode: strict", "registers: paired", "search: points",
              "report_json: report.json", "log_file: eqcheck.log"]
REPLACED_KEYS = {"mode", "registers", "search", "no_guess", "report_json", "log_file"}

KEY = re.compile(r"^(\w+):")
LEFT = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")
STATES = {"differs": "unequal", "open": "undecided"}


class SweepError(Exception):
    pass


# ============================================================================
# Sweep job
# ============================================================================
def write_sweep(source, work):
    job_path = os.path.join(source, "job.yaml")
    inputs = os.path.join(source, "in")
    if not os.path.isfile(job_path) or not os.path.isdir(inputs):
        raise SweepError(f"no job.yaml and in/ in {source}")

    # eqcheck refuses inputs in its working folder or behind a symbolic link
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(inputs, os.path.join(work, "in"))

    with open(job_path) as job:
        lines = [line.rstrip("\n") for line in job]
    kept = []
    for line in lines:
        key = KEY.match(line)
        if key and key.group(1) in REPLACED_KEYS:
            continue
        kept.append(line)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(kept + SWEEP_KEYS) + "\n")

    budget = next((int(line.split(":")[1]) for line in kept if line.startswith("budget_wall_s:")), None)
    if budget is None:
        raise SweepError(f"{job_path} sets no budget_wall_s")
    return budget


def run_sweep(work, tool, budget):
    # A run that outlives the checker's own budget by far is stopped here
    limit = 2 * budget + 120
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            status = subprocess.run([tool, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise SweepError(f"stopped after {limit} s")
        except OSError as error:
            raise SweepError(f"{tool} did not start: {error}")
    return status, time.monotonic() - start


# ============================================================================
# Points of the report
# ============================================================================
def read_points(work, status):
    report_path = os.path.join(work, "report.json")
    if not os.path.isfile(report_path):
        raise SweepError(f"exit {status} and no report")
    with open(report_path) as found:
        report = json.load(found)
    if report.get("exit_code") != status:
        raise SweepError(f"exit {status}, but the report gives {report.get('exit_code')}")

    # Only a proof or a list of the points left is a result
    reasons = report.get("reasons") or []
    if status == 0 and report.get("verdict") == "EQUIVALENT" and not reasons:
        objects, differ, undecided = [], 0, 0
    elif status == 2 and len(reasons) == 1 and reasons[0].get("code") == "points-left":
        counts = LEFT.search(reasons[0].get("detail", ""))
        if not counts:
            raise SweepError(f"counts not found in '{reasons[0].get('detail')}'")
        differ, undecided = int(counts.group(1)), int(counts.group(2))
        objects = reasons[0].get("objects") or []
        if reasons[0].get("objects_count") != len(objects):
            raise SweepError(f"{reasons[0].get('objects_count')} points left, {len(objects)} listed")
    else:
        raise SweepError(f"exit {status}, {report.get('verdict')}: {report.get('why')}")

    # Candidate names of the points that differ
    diagnosis = report.get("diagnosis") or {}
    partners = {item.get("golden"): item.get("candidate") for item in diagnosis.get("failing") or []}

    points = []
    for item in objects:
        words = item.split()
        if len(words) != 2 or words[0] not in STATES:
            raise SweepError(f"point not understood: '{item}'")
        points.append((STATES[words[0]], partners.get(words[1]) or "-", words[1]))
    if sum(state == "unequal" for state, _, _ in points) != differ or \
       sum(state == "undecided" for state, _, _ in points) != undecided:
        raise SweepError(f"{differ} differ and {undecided} open in the count, not in the list")

    # Points that neither design let the sweep read
    unread = 0
    for design in report.get("designs", []):
        compare = design.get("compare_points", {})
        unread += sum(compare.get(key, 0) for key in ("open", "agreed_open", "broken", "cell_mismatch"))
        unread += sum((compare.get("skipped") or {}).values())
    counted = report.get("counted", {})
    unread += sum(counted.get("instances_dropped") or []) + counted.get("sinks_let_off", 0)
    unread += sum(1 for flag in counted.get("no_source_let_off") or [] if flag)

    golden = next((design for design in report.get("designs", []) if design.get("role") == "golden"), {})
    compared = golden.get("compare_points", {}).get("common", 0)
    return compared, unread, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, help="folder of a job written by eqcheck_job.py")
    parser.add_argument("--work", required=True, help="folder of the sweep")
    parser.add_argument("--list", required=True, help="list of points to write")
    parser.add_argument("--tool", default="eqcheck")
    args = parser.parse_args()

    if os.path.exists(args.list):
        os.remove(args.list)
    work = os.path.realpath(args.work)
    lines = []
    try:
        budget = write_sweep(args.job, work)
        status, seconds = run_sweep(work, args.tool, budget)
        compared, unread, points = read_points(work, status)
    except (SweepError, ValueError, json.JSONDecodeError) as error:
        lines.append(f"{'failed':<11} {error}")
        status = None
    else:
        lines += [f"{'compared':<11} {compared}", f"{'unread':<11} {unread}", f"{'wall':<11} {seconds:.1f}"]
        width = max([len(name) for _, name, _ in points] + [1])
        lines += [f"{state:<11} {name:<{width}} {golden}" for state, name, golden in points]

    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if status is not None else 1)


if __name__ == "__main__":
    main()
