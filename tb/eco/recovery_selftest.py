#!/usr/bin/env python3
# ============================================================================
# recovery_selftest.py : power recovery assertions against planted faults
# ============================================================================

import argparse
import concurrent.futures
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb"))
import run_bench  # noqa: E402


def read_cases(path):
    """(fault, plusargs, expected) of every line of the cases table."""
    cases = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"recovery_selftest: unreadable case line: {line}")
        cases.append(tuple(fields))
    if not cases:
        sys.exit(f"recovery_selftest: no case in {path}")
    return cases


def judge(expected, reason, text):
    """None when the run ended as its case expects, else what went wrong."""
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if expected == "PASS":
        return None if reason is None else f"fails: {reason}"
    if reason is None:
        return "passes"
    if not errors:
        return f"fails with no ERROR line: {reason}"
    if expected not in errors[0]:
        return f"first error is not {expected!r}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the bench with each planted fault.")
    parser.add_argument("--design", required=True, help="design description of the faulty copy")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    table = json.loads((ROOT / arguments.design).read_text())
    table["bench"]["plusargs"] = [plusargs for _, plusargs, _ in cases]
    runs = run_bench.runs(table)

    folder = ROOT / arguments.out
    for old in folder.glob("run.*.log"):
        old.unlink()
    program = run_bench.build(table, folder, arguments.jobs)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_bench.run_one(program, run[0], run[1], folder), runs))

    wrong = 0
    print(f"{'fault':<22} {'expected':<28} first error")
    for (fault, _, expected), (name, reason, _, _) in zip(cases, results):
        text = (folder / f"run.{name}.log").read_text()
        first = next((line for line in text.splitlines() if line.startswith("ERROR")), "none")
        first = re.sub(r"^ERROR at [\d.]+ ns, ", "", first)
        problem = judge(expected, reason, text)
        wrong += problem is not None
        print(f"{fault:<22} {expected:<28} {first}")
        if problem:
            print(f"{'':<22} {'':<28} WRONG: {problem}")
    if wrong:
        print(f"recovery-bench-assert-selftest: FAIL, {wrong} of {len(cases)} cases do not end as expected")
        return 1
    print(f"recovery-bench-assert-selftest: PASS, {len(cases)} cases, every planted fault caught by its assertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
