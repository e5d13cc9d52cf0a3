#!/usr/bin/env python3
# ============================================================================
# run_bench.py : builds the testbench and runs each of its runs
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit memory models, which need FUNCTIONAL, and the clock gate's model
SRAM_FOLDER = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
CELL_MODELS = ["tb/models/sg13g2_slgcp_1.v"]

RUN_SECONDS = 300


def design():
    return json.loads((ROOT / "design.json").read_text())


def sources(table):
    kit = [os.path.expandvars(f"{SRAM_FOLDER}/{name}") for name in SRAM_MODELS]
    files = list(table["files"]) + kit + CELL_MODELS + list(table["bench"]["files"])
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        sys.exit(f"run_bench: missing sources: {' '.join(missing)}")
    return files


def runs(table):
    """(name, plusargs) of every run, named as the sign-off command names them."""
    period = table["clocks"][0]["period_ns"]
    found = []
    for entry in table["bench"]["plusargs"]:
        words = shlex.split(entry)
        name = re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in words))
        found.append((name, words + [f"+period_ns={period:g}"]))
    return found


def verdict(text):
    """None for a pass, else the reason."""
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in text:
        return next(line for line in lines if "BENCH FAIL" in line)
    if re.search(r"%Error|%Fatal", text):
        return re.search(r"(%Error|%Fatal).*", text)[0]
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line is {lines[-1] if lines else 'missing'!r}"
    return None


def build(table, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", table["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "-j", str(jobs), "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               *sources(table)]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"run_bench: the bench does not build; see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def run_one(program, name, words, folder):
    log = folder / f"run.{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run([str(program), *words], cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = done.stdout + done.stderr
        reason = verdict(text) or (f"exit code {done.returncode}" if done.returncode else None)
    except subprocess.TimeoutExpired as stopped:
        text = (stopped.stdout or b"").decode(errors="replace") if isinstance(stopped.stdout, bytes) else (stopped.stdout or "")
        reason = f"no verdict after {RUN_SECONDS} s"
    log.write_text(text)
    cpu = re.search(r"cpu ([\d.]+) s", text)
    figures = re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)
    return name, reason, float(cpu[1]) if cpu else time.monotonic() - start, figures


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run each of its runs.")
    parser.add_argument("--out", default="build/tb/verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the runs to take")
    parser.add_argument("--print", dest="show", choices=["files", "runs"], help="list the sources or the runs, and stop")
    arguments = parser.parse_args()

    table = design()
    if arguments.show == "files":
        print("\n".join(sources(table)))
        return 0
    if arguments.show == "runs":
        for name, words in runs(table):
            print(name, " ".join(words))
        return 0

    if not shutil.which("verilator"):
        sys.exit("run_bench: verilator is not on PATH")
    folder = ROOT / arguments.out
    chosen = [run for run in runs(table) if not arguments.only or run[0] in arguments.only]
    if not chosen:
        sys.exit("run_bench: no run chosen")
    program = build(table, folder, arguments.jobs)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_one(program, run[0], run[1], folder), chosen))

    failed = 0
    total = 0.0
    print(f"{'run':<34} {'seconds':>8}  verdict")
    for name, reason, seconds, figures in results:
        total += seconds
        failed += reason is not None
        print(f"{name:<34} {seconds:8.1f}  {'BENCH PASS' if reason is None else reason}")
        for figure, value in figures:
            print(f"{'':<34} {'':>8}  FIGURE {figure} {value}")
    print(f"{len(results) - failed} passed, {failed} failed, {total:.1f} s of simulation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
