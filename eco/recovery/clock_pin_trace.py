#!/usr/bin/env python3
# ============================================================================
# clock_pin_trace.py : sinks that set the view's clock-pin arcs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PERIOD_NS = 7.512
MIN_PERIOD_BOUND_NS = 0.005
VIEW_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"CLOCK PIN TRACE FAIL: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^TRACE {name}\n(.*?)^TRACE ", text, re.S | re.M)
    if not found:
        fail(f"no section {name}")
    return found.group(1)


def read_trace(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if "TRACE end" not in text:
        fail(f"{path} did not finish")
    paths = re.findall(r"^(\S+/D) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:MET|VIOLATED)\)",
                       section(text, "min_period paths"), re.M)
    if not paths:
        fail(f"{path}: no register-to-register path")
    start = re.search(r"^Startpoint: (\S+)", section(text, "min_period paths"), re.M)
    pulses = []
    for pin, edge, required, actual in re.findall(r"^(\S+) \((high|low)\)\s+([\d.]+)\s+([\d.]+)\s+[-\d.]+",
                                                  section(text, "min_pulse_width"), re.M):
        pulses.append((float(required) + PERIOD_NS / 2 - float(actual), pin, edge, float(required),
                       float(actual)))
    if not pulses:
        fail(f"{path}: no pulse-width check")
    pulses.sort(reverse=True)
    return {"slack": float(paths[0][3]), "next": float(paths[1][3]) if len(paths) > 1 else None,
            "end": paths[0][0], "start": start.group(1) if start else "?", "pulse": pulses[0],
            "next_pulse": pulses[1][0] if len(pulses) > 1 else None}


def view_value(path, kind):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    found = re.search(r'pin\("clk_core"\)(.*?)\n    \}', text, re.S)
    if not found:
        fail(f"{path}: no clk_core pin")
    block = found.group(1)
    if kind == "min_period":
        value = re.search(r"timing_type : minimum_period;.*?values\(\"([\d.]+)\"\)", block, re.S)
    else:
        value = re.search(r"timing_type : min_pulse_width;.*?rise_constraint.*?values\(\"([\d.]+)", block, re.S)
    if not value:
        fail(f"{path}: no {kind} arc on clk_core")
    return float(value.group(1))


def main():
    parser = argparse.ArgumentParser(description="Trace the partition view's clock-pin arcs to their sinks.")
    parser.add_argument("--release", nargs=3, action="append", metavar=("NAME", "TRACES", "VIEWS"), required=True,
                        help="release name, folder of CORNER.log traces, folder of the views")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"{'release':8s} {'corner':8s} {'arc':10s} {'view_ns':>8s} {'traced_ns':>9s} {'next_ps':>8s}  set by"]
    bad = 0
    for name, traces, views in args.release:
        for corner in VIEW_CORNERS:
            trace = read_trace(Path(traces) / f"{corner}.log")
            view = Path(views) / f"beacon_group_{corner}.lib"
            period = view_value(view, "min_period")
            pulse = view_value(view, "min_pulse_width")
            traced_period = PERIOD_NS - trace["slack"]
            traced_pulse = trace["pulse"][0]
            next_period = PERIOD_NS - trace["next"] if trace["next"] is not None else None
            for arc, value, traced, runner_up, cause in (
                    ("min_period", period, traced_period, next_period, f"{trace['start']} -> {trace['end']}"),
                    ("pulse", pulse, traced_pulse, trace["next_pulse"],
                     f"{trace['pulse'][1]} ({trace['pulse'][2]}, needs {trace['pulse'][3]:.4f}, "
                     f"gets {trace['pulse'][4]:.4f} of {PERIOD_NS / 2:.3f})")):
                # The view's minimum_period stands up to 3.2 ps above the
                # timer's own minimum period of the same session
                bound = 0.001 if arc == "pulse" else MIN_PERIOD_BOUND_NS
                gap = abs(traced - runner_up) if runner_up is not None else float("inf")
                ok = abs(value - traced) <= bound
                bad += not ok
                lines.append(f"{name:8s} {corner:8s} {arc:10s} {value:8.4f} {traced:9.4f} {gap * 1000:8.1f}  {cause}"
                             f"{'' if ok else '  NOT MATCHED'}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if bad:
        fail(f"{bad} arcs not matched by their traced sink")
    print(f"CLOCK PIN TRACE PASS: {args.output}")


if __name__ == "__main__":
    main()
