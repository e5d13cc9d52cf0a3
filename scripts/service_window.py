#!/usr/bin/env python3
# ============================================================================
# service_window.py : activity window of a service run and its macro counts
# ============================================================================

import argparse
import csv
import json
import os
import sys

from service_counts import COUNTS, INSTANCES, MACROS, CountError, read_frames, saif_duration, write_window

FRAME_CYCLES = 260


# The case's window file gives the first full frame after the load, counted
# from the case's first epoch, and the frame count, as KEY VALUE lines
def read_case_window(path, period_ps):
    values = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if len(words) != 2:
                    raise CountError(f"{path}:{number}: unparsed line: {line.strip()}")
                values[words[0]] = words[1]
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    try:
        origin = values["origin"]
        first = int(values["first_frame"])
        frames = int(values["frames"])
        length = int(values["frame_cycles"])
        period = round(float(values["period_ns"]) * 1000)
    except KeyError as error:
        raise CountError(f"{path}: no {error.args[0]}")
    except ValueError:
        raise CountError(f"{path}: a value is no number")
    if origin != "first_epoch_edge":
        raise CountError(f"{path}: frames counted from {origin}, not from the first epoch")
    if length != FRAME_CYCLES or period != period_ps:
        raise CountError(f"{path}: frames of {length} cycles at {period} ps, {FRAME_CYCLES} at {period_ps} expected")
    return first, frames


def select(rows, period_ps, case_window, duration_ps):
    if case_window is None:
        return {"span": "run", "from_ps": 0, "to_ps": duration_ps, "period_ps": period_ps,
                "frame_cycles": FRAME_CYCLES, "epoch": -1, "first_frame": 0, "frames": 0}

    first, frames = case_window
    start = [row["start_ns"] for row in rows if row["epoch"] == 0 and row["frame"] == first]
    if not start:
        raise CountError(f"no frame {first} of the first epoch in the counts")
    if len(set(start)) != 1:
        raise CountError(f"frame {first} of the first epoch starts at {sorted(set(start))} ns in different macros")
    # From a quarter period into cycle 0, clear of every clk_core edge; the
    # first counted edge ends cycle 0
    first_edge_ps = round(start[0] * 1000)
    from_ps = first_edge_ps - period_ps + period_ps // 4
    return {"span": "frames", "from_ps": from_ps, "to_ps": from_ps + frames * FRAME_CYCLES * period_ps,
            "period_ps": period_ps, "frame_cycles": FRAME_CYCLES, "epoch": 0, "first_frame": first,
            "frames": frames}


def totals(rows, window):
    if window["span"] == "run":
        chosen = rows
    else:
        last = window["first_frame"] + window["frames"]
        chosen = [row for row in rows
                  if row["epoch"] == window["epoch"] and window["first_frame"] <= row["frame"] < last]
    result = {}
    for instance in INSTANCES:
        for macro in MACROS:
            own = [row for row in chosen if row["instance"] == instance and row["macro"] == macro]
            counted = {key: sum(row[key] for row in own) for key in COUNTS}
            counted["edges"] = sum(row["edges"] for row in own)
            counted["frames"] = len(own)
            result[instance, macro] = counted
    return result


def main():
    parser = argparse.ArgumentParser(description="window of a service run and the macro counts in it")
    parser.add_argument("--frames", required=True, help="counter file of the run that counts from time 0")
    parser.add_argument("--saif", required=True, help="activity of that run, for its length")
    parser.add_argument("--case-window", help="the case's window file; the whole run without it")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--output", required=True, help="folder of window.txt, macro_window.csv and the json")
    args = parser.parse_args()

    try:
        rows = read_frames(args.frames)
        duration = saif_duration(args.saif)
        case_window = read_case_window(args.case_window, args.period_ps) if args.case_window else None
        window = select(rows, args.period_ps, case_window, duration)
        if window["to_ps"] > duration:
            raise CountError(f"the window ends at {window['to_ps']} ps, after the run's {duration} ps")
        counted = totals(rows, window)
    except CountError as error:
        print(f"SERVICE WINDOW FAIL: {error}")
        return 1

    os.makedirs(args.output, exist_ok=True)
    write_window(os.path.join(args.output, "window.txt"), window)

    with open(os.path.join(args.output, "macro_window.csv"), "w", newline="") as handle:
        handle.write("# written by scripts/service_window.py\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "macro", "cell", "frames", "edges", *COUNTS])
        for (instance, macro), value in counted.items():
            writer.writerow([instance, macro, MACROS[macro], value["frames"], value["edges"],
                             *(value[key] for key in COUNTS)])

    # One file a partition instance, by the Liberty's states of A_MEN, A_WEN
    # and A_REN. Disabled cycles take every state with A_MEN low.
    for instance in INSTANCES:
        macros = {}
        for macro, cell in MACROS.items():
            value = counted[instance, macro]
            macros[macro] = {
                "cell": cell,
                "cycles": value["edges"],
                "reads": value["read"],
                "writes": value["write_back"] + value["host_write"],
                "enabled": value["enabled_idle"],
                "disabled": value["disabled_idle"] + value["disabled_write"] + value["disabled_read"]
                            + value["disabled_read_write"],
                "read_writes": value["read_write"],
                "write_backs": value["write_back"],
                "host_writes": value["host_write"],
                "disabled_write": value["disabled_write"],
                "disabled_read": value["disabled_read"],
                "disabled_read_write": value["disabled_read_write"],
                "unknown": value["unknown"] + value["unknown_address"] + value["bist"],
            }
        with open(os.path.join(args.output, f"{instance}.counts.json"), "w") as handle:
            json.dump({"generator": "scripts/service_window.py", "window_ps": [window["from_ps"], window["to_ps"]],
                       "macros": macros}, handle, indent=1)
            handle.write("\n")

    print(f"window {window['from_ps']} to {window['to_ps']} ps ({window['span']}, "
          f"{(window['to_ps'] - window['from_ps']) / window['period_ps']:.2f} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
