#!/usr/bin/env python3
# ============================================================================
# check_validation.py : verdicts of the pattern validation runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^DFT RUN (PASS|FAIL): mode (serial|parallel), (\d+) patterns, (\d+) unloads, "
                     r"(\d+) compared bits, (\d+) masked bits, (\d+) mismatches, (\d+) cycles$")
MEMORY = re.compile(r"^MEMORY CHECK: (\d+) of (\d+) macros \((\d+) listed\), (\d+) words compared, "
                    r"(\d+) mismatches, (\d+) errors$")
MISMATCH = re.compile(r"^MISMATCH pattern (\d+) \(([^)]*)\) chain (\d+) position (\d+) cell (\S+): "
                      r"expected ([01]), read (\S+)")


class Run:
    """Figures of one simulation from its log and resource record."""

    def __init__(self, folder):
        self.folder = folder
        self.problems = []
        self.verdict = None
        self.memory = None
        self.first_mismatch = None
        self.memory_mismatch = False
        self.seconds = None
        log = folder / "sim.log"
        if not log.is_file():
            self.problems.append("no log %s" % log)
            return
        for line in log.read_text(errors="replace").splitlines():
            match = VERDICT.match(line)
            if match:
                self.verdict = match
            match = MEMORY.match(line)
            if match:
                self.memory = [int(value) for value in match.groups()]
            match = MISMATCH.match(line)
            if match and self.first_mismatch is None:
                self.first_mismatch = match
            if line.startswith("MEMORY MISMATCH"):
                self.memory_mismatch = True
        if self.verdict is None:
            self.problems.append("no verdict line in %s" % log)
        resources = folder / "resources.txt"
        if resources.is_file():
            lines = resources.read_text().split("\n")
            words = [line for line in lines if line.strip()][-1:]
            if words and re.fullmatch(r"[\d.]+ \d+", words[0]):
                self.seconds = float(words[0].split()[0])
        if self.seconds is None:
            self.problems.append("no wall time in %s" % resources)

    def figure(self, index):
        return int(self.verdict.group(index)) if self.verdict else None

    @property
    def passed(self):
        return not self.problems and self.verdict.group(1) == "PASS"


def selection(path):
    return {int(line.split()[0]) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def pattern_numbers(vectors):
    numbers = []
    for line in (vectors / "patterns.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            numbers.append(int(line.split()[0]))
    return numbers


def table(header, rows, widths):
    lines = ["  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines


# ----------------------------------------------------------------------------
# Validation runs
# ----------------------------------------------------------------------------
def validate(arguments):
    problems = []
    rows = []
    covered = {}
    for entry in arguments.run:
        name, vectors, expect_contents = entry.split(":")
        folder = arguments.dir / name
        run = Run(folder)
        select = arguments.dir / (name + ".select")
        if select.is_file():
            covered.setdefault(vectors, set()).update(selection(select))
        else:
            problems.append("%s: no selection %s" % (name, select))
        problems += ["%s: %s" % (name, problem) for problem in run.problems]
        if run.verdict and run.verdict.group(1) != "PASS":
            problems.append("%s: %s" % (name, run.verdict.group(0)))
        if run.verdict and run.figure(3) == 0:
            problems.append("%s: no pattern applied" % name)
        if run.verdict and run.verdict.group(1) == "PASS" and select.is_file() \
                and run.figure(3) != len(selection(select)):
            problems.append("%s: %d patterns applied of %d selected" % (name, run.figure(3), len(selection(select))))
        contents = "-"
        if expect_contents == "contents":
            if run.memory is None:
                problems.append("%s: no macro contents check" % name)
            else:
                checked, probes, listed, words, mismatches, errors = run.memory
                contents = "%d/%d macros" % (checked, probes)
                if checked != probes or listed != probes or mismatches or errors or not words:
                    problems.append("%s: macro contents check failed" % name)
        rows.append([name, run.verdict.group(2) if run.verdict else "?", vectors]
                    + [run.figure(index) if run.verdict else "?" for index in (3, 5, 6, 7, 8)]
                    + [contents, "%.0f" % run.seconds if run.seconds is not None else "?",
                       "PASS" if run.passed and not [p for p in problems if p.startswith(name + ":")] else "FAIL"])

    # Every pattern of each file runs in one mode or the other
    for vectors, numbers in covered.items():
        expected = set(pattern_numbers(arguments.dir / vectors))
        missing = expected - numbers
        if missing:
            problems.append("%s: %d patterns in no run, the first %d" % (vectors, len(missing), min(missing)))

    lines = ["# Generated by dft/check_validation.py: pattern validation on the routed netlists", ""]
    lines += table(["run", "mode", "vectors", "patterns", "compared", "masked", "mismatches", "cycles",
                    "contents", "wall s", "result"], rows, [18, 8, 8, 8, 10, 10, 10, 9, 12, 7, 6])
    lines.append("")
    lines += ["problem: " + problem for problem in problems] or ["every run passes"]
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not problems


# ----------------------------------------------------------------------------
# Planted faults and macro models
# ----------------------------------------------------------------------------
def planted(arguments):
    problems = []
    rows = []
    runs = []
    if not arguments.runs.is_file():
        sys.exit("check_validation: FAIL, %s is missing" % arguments.runs)
    for line in arguments.runs.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        runs.append(words)
    if len(runs) < arguments.minimum:
        problems.append("%d faults planted, fewer than %d" % (len(runs), arguments.minimum))
    for words in runs:
        number, group, fault, polarity, fault_class, pattern, level, unit = words
        folder = arguments.dir / ("run%03d" % int(number))
        record = folder / "run.txt"
        run = Run(folder / "sim")
        seconds = "?"
        if record.is_file():
            match = re.search(r"^seconds ([\d.]+)$", record.read_text(), re.M)
            seconds = match.group(1) if match else "?"
        failing = "-"
        if run.first_mismatch:
            failing = run.first_mismatch.group(1)
        elif run.memory_mismatch:
            failing = "contents"
        detected = (not run.problems and run.verdict.group(1) == "FAIL"
                    and (run.figure(7) > 0 or run.memory_mismatch))
        if not detected:
            reason = run.problems[0] if run.problems else "the run passes"
            problems.append("run %s, %s %s: not failed by a mismatch (%s)" % (number, fault, polarity, reason))
        rows.append([number, "%s %s" % (fault, polarity), fault_class, level, unit, pattern if pattern != "-1" else "-",
                     run.verdict.group(2) if run.verdict else "?", failing, seconds,
                     "fails" if detected else "PROBLEM"])

    models = [("kit", "pass")] if arguments.models else []
    for line in arguments.models.read_text().splitlines() if arguments.models else []:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 4 or words[3] not in ("fail", "pass", "pass-untested"):
            problems.append("cannot read model line '%s'" % line)
            continue
        models.append((words[0], words[3]))
    if arguments.models and len(models) < 2:
        problems.append("%s lists no macro model" % arguments.models)
    for name, expectation in models:
        run = Run(arguments.dir / "models" / name)
        failing = run.first_mismatch.group(1) if run.first_mismatch else ("contents" if run.memory_mismatch else "-")
        if expectation == "fail":
            good = not run.problems and run.verdict.group(1) == "FAIL" and (run.figure(7) > 0 or run.memory_mismatch)
            result = "fails" if good else "PROBLEM"
        else:
            good = run.passed and run.memory is not None and run.memory[4] == 0
            result = {"pass": "passes", "pass-untested": "passes, untested column"}[expectation] \
                if good else "PROBLEM"
        if not good:
            reason = run.problems[0] if run.problems else (run.verdict.group(0) if run.verdict else "")
            problems.append("macro model %s: expected %s (%s)" % (name, expectation, reason))
        rows.append(["model", name, "macro model", "-", "-", "-", run.verdict.group(2) if run.verdict else "?",
                     failing, "%.0f" % run.seconds if run.seconds is not None else "?", result])

    lines = ["# Generated by dft/check_validation.py: planted faults and macro models", ""]
    lines += table(["run", "fault", "class", "level", "unit", "generator", "mode", "failed at", "seconds",
                    "result"], rows, [5, 72, 18, 8, 18, 9, 8, 9, 7, 8])
    lines.append("")
    lines += ["problem: " + problem for problem in problems] or \
        ["every planted fault fails its run, and every macro model ends as expected"]
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Judges the pattern validation runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("validate", help="every validation run must pass")
    runs.add_argument("--dir", type=Path, required=True)
    runs.add_argument("--run", action="append", required=True, help="NAME:VECTORS:contents|-")
    runs.add_argument("--report", type=Path, required=True)
    faults = commands.add_parser("planted", help="every planted case must end as expected")
    faults.add_argument("--dir", type=Path, required=True)
    faults.add_argument("--runs", type=Path, required=True, help="list of planted faults")
    faults.add_argument("--minimum", type=int, default=100)
    faults.add_argument("--models", type=Path, help="list of macro model classes")
    faults.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    good = validate(arguments) if arguments.command == "validate" else planted(arguments)
    if not good:
        sys.exit("check_validation: FAIL, see %s" % arguments.report)
    print("check_validation: PASS, %s" % arguments.report)


if __name__ == "__main__":
    main()
