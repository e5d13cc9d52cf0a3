#!/usr/bin/env python3
# ============================================================================
# gate_bench.py : testbench runs on a routed top netlist
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
import run_bench  # noqa: E402

SIM_TOOL = os.environ.get("SIM_TOOL", "poppy")
KIT_REF = os.environ.get("KIT_REF") or os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
RUN_SECONDS = int(os.environ.get("RUN_SECONDS", "300"))

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]


def fail(text):
    sys.exit(f"GATE BENCH FAIL: {text}")


def write_sources(table, netlist, rtl, folder):
    bench = table["bench"]
    kit = [f"{KIT_REF}/{name}" for name in KIT_MODELS]
    files = kit + rtl + [netlist] + list(bench["files"])
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Cells run from their functional models, without delays
    lines = [f"--timescale {bench.get('timescale') or '1ns/1ps'}", "-nospecify", "-D FUNCTIONAL"]
    lines += [f"-D {define}" for define in bench.get("defines") or []]
    lines += [f"-I {folder}" for folder in bench.get("inc") or []]
    lines += files
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_one(sources, top, name, words, folder):
    log = folder / f"run.{name}.log"
    command = [SIM_TOOL, "sim", "-f", str(sources), "--top", top, "--seed", "1",
               "--threads", "1", "--build-threads", "1", *words]
    (folder / f"run.{name}.cmd").write_text(f"cd {shlex.quote(str(ROOT))} && {shlex.join(command)}\n")
    start = time.monotonic()
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = done.stdout + done.stderr
        reason = run_bench.verdict(text) or (f"exit code {done.returncode}" if done.returncode else None)
    except subprocess.TimeoutExpired as stopped:
        text = stopped.stdout.decode(errors="replace") if isinstance(stopped.stdout, bytes) else (stopped.stdout or "")
        reason = f"no verdict after {RUN_SECONDS} s"
    log.write_text(text)
    return name, reason, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Run the bench of a design description on a routed top netlist.")
    parser.add_argument("--design", required=True, help="design description whose bench runs")
    parser.add_argument("--netlist", help="routed netlist of the top")
    parser.add_argument("--rtl", action="append", default=[], help="RTL of the blocks that the netlist instantiates")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the runs to take")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="a run of these plusargs in place of the design's runs (the xcheck run, say)")
    parser.add_argument("--print", dest="show", choices=["runs"], help="list the runs, and stop")
    arguments = parser.parse_args()

    try:
        table = json.loads((ROOT / arguments.design).read_text())
        if arguments.plusargs:
            table["bench"]["plusargs"] = arguments.plusargs
        chosen = run_bench.runs(table)
    except (OSError, ValueError, KeyError) as error:
        fail(f"no bench in {arguments.design}: {error}")
    if arguments.show == "runs":
        for name, words in chosen:
            print(name, " ".join(words))
        return 0

    if not arguments.netlist or not arguments.out:
        fail("--netlist and --out are needed for a run")
    folder = ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("run.*"):
        old.unlink()
    if not (ROOT / arguments.netlist).is_file():
        fail(f"the netlist {arguments.netlist} is missing")
    if arguments.only:
        chosen = [run for run in chosen if run[0] in arguments.only]
    if not chosen:
        fail("no run chosen")
    sources = write_sources(table, arguments.netlist, arguments.rtl, folder)

    top = table["bench"]["top"]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_one(sources, top, run[0], run[1], folder), chosen))

    failed = 0
    total = 0.0
    print(f"{'run':<34} {'seconds':>8}  verdict")
    for name, reason, seconds in results:
        total += seconds
        failed += reason is not None
        print(f"{name:<34} {seconds:8.1f}  {'BENCH PASS' if reason is None else reason}")
    print(f"{len(results) - failed} passed, {failed} failed, {total:.1f} s of simulation on {arguments.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
