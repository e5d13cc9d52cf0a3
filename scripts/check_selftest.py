#!/usr/bin/env python3
# ============================================================================
# check_selftest.py : each level check on its good and bad cases
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys

from check_lines import Report

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def read_cases(path):
    cases = []
    with open(path) as stream:
        for index, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not all(fields):
                sys.exit(f"{path}:{index}: unparsed case: {text}")
            cases.append((index, *fields))
    return cases


# A good case must end in PASS with exit 0. A bad one must exit non-zero with
# a FAIL line for the expected item, so that it cannot pass by failing on
# something else.
def judge(expected, status, lines):
    if expected == "PASS":
        return status == 0 and bool(lines) and lines[-1].endswith(": PASS")
    failed = [line[5:].split("  ")[0].strip() for line in lines if line.startswith("FAIL ")]
    return status != 0 and expected in failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="case table")
    parser.add_argument("--built", required=True, help="folder of the cases that layout sessions wrote")
    parser.add_argument("--log", required=True, help="output of the last case that ran")
    options = parser.parse_args()

    folder = os.path.dirname(options.cases)
    report = Report("checks self-test")
    for index, script, expected, arguments in read_cases(options.cases):
        words = [word.format(cases=folder, built=options.built) for word in shlex.split(arguments)]
        command = [sys.executable, os.path.join(SCRIPTS, f"check_{script}.py")] + words
        result = subprocess.run(command, capture_output=True, text=True)
        with open(options.log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        passed = judge(expected, result.returncode, lines)
        failures = [line for line in lines if line.startswith("FAIL ")]
        if failures:
            outcome = " ".join(failures[0].split())
        elif lines:
            outcome = lines[-1]
        else:
            outcome = f"exit {result.returncode}, no output"
        report.item(f"{script} case {index}", passed, f"expected {expected}, got: {outcome[:100]}")
        if not passed:
            print(result.stdout + result.stderr)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
