#!/usr/bin/env python3
# ============================================================================
# service_bench.py : service-load cases through the locked bench
# ============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "scripts"))

import run_bench  # noqa: E402
from check_lines import Report  # noqa: E402

PERIOD_NS = 7.512
PROBE_ERROR = re.compile(r"^ERROR at ([\d.]+) ns, core edge (\d+): case workload epoch 0 frame 0: dac0_i is ", re.M)
CASE_LINE = re.compile(r"^CASE workload: \d+ samples checked.*$", re.M)
KEYS = ("load", "origin", "period_ns", "frame_cycles", "first_frame", "first_frame_offset", "frames",
        "end_offset", "run_cycles", "bench_tail_cycles", "probe_latency")


def read_window(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in KEYS:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        values[words[0]] = words[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise ValueError(f"{path}: missing {' '.join(missing)}")
    return values


def run(program, words, log):
    """Runs the bench once; returns the log text, the verdict and the wall time."""
    start = time.monotonic()
    try:
        done = subprocess.run([str(program), *words], cwd=ROOT, capture_output=True, text=True,
                              timeout=run_bench.RUN_SECONDS)
        text = done.stdout + done.stderr
        reason = run_bench.verdict(text) or (f"exit code {done.returncode}" if done.returncode else None)
    except subprocess.TimeoutExpired as stopped:
        text = stopped.stdout.decode(errors="replace") if isinstance(stopped.stdout, bytes) else (stopped.stdout or "")
        reason = f"no verdict after {run_bench.RUN_SECONDS} s"
    log.write_text(text)
    return text, reason, time.monotonic() - start


def bench_load(program, cases, out, load):
    """Probe for the first epoch's edge, then the full run."""
    folder = out / load
    folder.mkdir(parents=True, exist_ok=True)
    window = read_window(cases / load / "window.txt")
    plusargs = ["+test=workload", f"+period_ns={PERIOD_NS:g}"]

    probe_text, probe_reason, probe_seconds = run(
        program, plusargs + [f"+cases={cases / load / 'probe'}"], folder / "probe.log")
    found = PROBE_ERROR.search(probe_text)
    result = {"load": load, "probe_seconds": probe_seconds, "epoch_edge": None}
    if probe_reason is None:
        result["probe"] = "the probe passed, so its wrong frame 0 sample was never compared"
    elif not found or probe_text.find("ERROR") != found.start():
        result["probe"] = f"the probe's first error is not its frame 0 sample ({probe_reason})"
    else:
        result["probe"] = None
        result["epoch_edge"] = int(found[2]) - int(window["probe_latency"])

    rate_text, rate_reason, rate_seconds = run(
        program, plusargs + [f"+cases={cases / load / 'rate'}"], folder / "rate.log")
    result.update(rate=rate_reason, rate_seconds=rate_seconds)

    text, reason, seconds = run(program, plusargs + [f"+cases={cases / load}"], folder / "run.log")
    lines = [line for line in text.splitlines() if line.strip()]
    result.update(reason=reason, seconds=seconds, last=lines[-1] if lines else "",
                  bench=[line for line in lines if line.startswith(("CASE ", "FIGURE ", "BENCH "))],
                  cpu=re.search(r"cpu ([\d.]+) s", text), finish=re.search(r"\$finish at (\S+);", text))

    if result["epoch_edge"] is not None:
        edge = result["epoch_edge"]
        first = edge + int(window["first_frame_offset"])
        end = edge + int(window["end_offset"])
        values = [
            ("load", load),
            ("epoch_edge", edge),
            ("first_frame_edge", first),
            ("first_frame_ns", f"{(first - 0.5) * PERIOD_NS:.3f}"),
            ("frames", window["frames"]),
            ("frame_cycles", window["frame_cycles"]),
            ("end_edge", end),
            ("end_ns", f"{(end - 0.5) * PERIOD_NS:.3f}"),
            ("stop_ns", f"{(edge + int(window['run_cycles']) + int(window['bench_tail_cycles'])) * PERIOD_NS:.3f}"),
        ]
        (folder / "window.txt").write_text(
            "# window.txt : written by scripts/service_bench.py from the probe run. Do not edit.\n"
            + "".join(f"{key:<20} {value}\n" for key, value in values))
    return result


def judge_logs(paths):
    report = Report("service bench verdicts")
    for path in paths:
        text = Path(path).read_text()
        reason = run_bench.verdict(text)
        report.item(f"verdict {Path(path).name}", reason is None, reason or "BENCH PASS")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="Run each service load through the bench.")
    parser.add_argument("--cases", type=Path, default=ROOT / "build/service/cases")
    parser.add_argument("--out", type=Path, default=ROOT / "build/service/bench")
    parser.add_argument("--program", type=Path, help="bench binary, OUT/obj/bench by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", action="store_true", help="build the bench and stop")
    parser.add_argument("--judge", nargs="+", metavar="LOG", help="judge bench logs and stop")
    parser.add_argument("loads", nargs="*")
    arguments = parser.parse_args()

    if arguments.judge:
        return judge_logs(arguments.judge)

    table = run_bench.design()
    program = arguments.program or arguments.out / "obj" / "bench"
    if arguments.build:
        start = time.monotonic()
        run_bench.build(table, arguments.out, arguments.jobs)
        print(f"bench built in {time.monotonic() - start:.0f} s: {program}")
        return 0
    if not program.is_file():
        sys.exit(f"service_bench: {program} is missing; build it first")
    if not arguments.loads:
        sys.exit("service_bench: no load named")

    with concurrent.futures.ThreadPoolExecutor(min(arguments.jobs, 4)) as pool:
        results = list(pool.map(lambda load: bench_load(program, arguments.cases, arguments.out, load),
                                arguments.loads))

    report = Report("service bench")
    for result in results:
        load = result["load"]
        report.item(f"{load} probe", result["probe"] is None,
                    result["probe"] or f"first epoch at core edge {result['epoch_edge']}, "
                    f"{result['probe_seconds']:.1f} s")
        report.item(f"{load} host rate", result["rate"] is None,
                    ("BENCH PASS, the cut segment's ARM took effect before the swap epoch"
                     if result["rate"] is None else f"{result['rate']}, see rate.log")
                    + f", {result['rate_seconds']:.1f} s")
        cpu = f"{float(result['cpu'][1]):.1f} s cpu" if result["cpu"] else "no cpu line"
        finish = result["finish"][1] if result["finish"] else "no $finish line"
        report.item(f"{load} run", result["reason"] is None,
                    f"{result['reason'] or 'BENCH PASS'}, {result['seconds']:.1f} s wall, {cpu}, "
                    f"ended at {finish}")
        for line in result["bench"]:
            report.note(f"{load} bench", line)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
