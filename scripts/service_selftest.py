#!/usr/bin/env python3
# ============================================================================
# service_selftest.py : service-case rules on their good and bad cases
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys

from check_lines import Report
from check_selftest import judge, read_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PROGRAMS = {
    "cases": os.path.join(ROOT, "model", "service_cases.py"),
    "bench": os.path.join(ROOT, "scripts", "service_bench.py"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="case table")
    parser.add_argument("--built", required=True, help="folder for the cases that the table builds")
    parser.add_argument("--program", required=True, help="bench binary")
    parser.add_argument("--log", required=True, help="output of the last case that ran")
    options = parser.parse_args()

    folder = os.path.dirname(options.cases)
    report = Report("service self-test")
    for index, check, expected, arguments in read_cases(options.cases):
        if check not in PROGRAMS:
            report.item(f"{check} case {index}", False, f"no check named {check}")
            continue
        words = [word.format(cases=folder, built=options.built, program=options.program)
                 for word in shlex.split(arguments)]
        result = subprocess.run([sys.executable, PROGRAMS[check]] + words, capture_output=True, text=True)
        with open(options.log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        passed = judge(expected, result.returncode, lines)
        failures = [line for line in lines if line.startswith("FAIL ")]
        outcome = " ".join(failures[0].split()) if failures else (lines[-1] if lines else
                                                                  f"exit {result.returncode}, no output")
        report.item(f"{check} case {index}", passed, f"expected {expected}, got: {outcome[:100]}")
        if not passed:
            print(result.stdout + result.stderr)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
