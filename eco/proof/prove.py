#!/usr/bin/env python3
# ============================================================================
# prove.py : base case and induction of the miter, and their verdict
# ============================================================================
"""Base case and induction of the miter, with one verdict."""

import argparse
import os
import re
import subprocess
import sys
import time

FAILED_ASSERT = re.compile(r"Assert failed in \S+: (\S+)")
STATUS = re.compile(r"Status: (\w+)")


def start(command, log):
    stream = open(log, "w")
    return subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT), stream


def judge(log, code):
    """Status of one run: PASSED, FAILED with the assertions, or UNDECIDED."""
    with open(log) as stream:
        text = stream.read()
    statuses = STATUS.findall(text)
    failed = sorted(set(FAILED_ASSERT.findall(text)))
    if statuses and statuses[-1] == "PASSED" and code == 0:
        return "PASSED", failed
    if statuses and statuses[-1] == "FAILED" and failed:
        return "FAILED", failed
    return "UNDECIDED", failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="miter as SMT-LIB")
    parser.add_argument("--work", required=True, help="folder for logs and traces")
    parser.add_argument("--depth", type=int, required=True, help="induction length")
    parser.add_argument("--wall", type=int, required=True, help="budget of each run in seconds")
    parser.add_argument("--solver", default="yices")
    parser.add_argument("--smtbmc", default="yosys-smtbmc")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--base-depth", type=int, help="steps of the base case (the induction length and one "
                        "more by default)")
    parser.add_argument("--expect", action="append", default=[],
                        help="an assertion on which the run must fail")
    parser.add_argument("--expect-trace", action="store_true",
                        help="the failure must be a trace from reset, found by the base case")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    common = [args.smtbmc, "-s", args.solver, "--noprogress"]

    # The induction step leaves out paths through the initial state, so the
    # base case checks one step more than the induction length
    base_depth = max(args.base_depth or 0, args.depth + 1)
    runs = {
        "base case": common + ["--presat", "-t", str(base_depth), "--dump-vcd", os.path.join(args.work, "base.vcd"),
                               args.model],
        "induction": common + ["-i", "-t", str(args.depth), "--dump-vcd",
                               os.path.join(args.work, "induction.vcd"), args.model],
    }
    began = time.time()
    started = {}
    for name, command in runs.items():
        log = os.path.join(args.work, name.replace(" ", "_") + ".log")
        started[name] = (log,) + start(command, log)

    results = {}
    for name, (log, process, stream) in started.items():
        try:
            code = process.wait(timeout=max(1, args.wall - (time.time() - began)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        stream.close()
        status, failed = judge(log, code)
        if code is None:
            status = "UNDECIDED"
        results[name] = (status, failed, time.time() - began)

    lines = [f"{'model':<12} {args.model}", f"{'length':<12} {args.depth}", f"{'base depth':<12} {base_depth}"]
    for name, (status, failed, seconds) in results.items():
        lines.append(f"{name:<12} {status:<10} {seconds:6.0f} s" + (f"  {', '.join(failed)}" if failed else ""))

    statuses = [status for status, _, _ in results.values()]
    if all(status == "PASSED" for status in statuses):
        verdict = "PROVED"
    elif "FAILED" in statuses:
        verdict = "FAILED"
    else:
        verdict = "UNDECIDED"
    failed = sorted({name for _, names, _ in results.values() for name in names})

    if args.expect:
        source = results["base case"][1] if args.expect_trace else failed
        hits = [name for name in source if name in args.expect]
        good = verdict == "FAILED" and bool(hits)
        where = "in a trace from reset" if args.expect_trace else "in the base case or the induction"
        reason = (f"fails as it must, on {', '.join(hits)}, {where}" if good
                  else f"expected a failure on {' or '.join(args.expect)} {where}, got {verdict}"
                  + (f" on {', '.join(failed)}" if failed else ""))
    else:
        good = verdict == "PROVED"
        reason = {"PROVED": "every assertion holds from reset",
                  "FAILED": f"failed on {', '.join(failed)}",
                  "UNDECIDED": "no answer within the budget, which is not a proof"}[verdict]
    lines.append(f"{'verdict':<12} {verdict:<10} {reason}")

    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
