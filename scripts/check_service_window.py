#!/usr/bin/env python3
# ============================================================================
# check_service_window.py : steady-state window of a service activity run
# ============================================================================

import argparse
import sys

from check_lines import Report
from service_counts import INSTANCES, MACROS, STATE_MACROS, CountError, read_frames, read_window, saif_duration

MIN_FRAMES = 64
SLOT_ACCESSES = 128


def short(macro):
    return macro.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="window of a service activity run")
    parser.add_argument("--counts", required=True, help="counter file of the run")
    parser.add_argument("--window", required=True, help="window file of the run")
    parser.add_argument("--saif", help="activity file of the window")
    parser.add_argument("--name", default="service window")
    args = parser.parse_args()

    report = Report(args.name)
    try:
        rows = read_frames(args.counts)
    except CountError as error:
        report.item("counter file", False, str(error))
        return report.finish()
    report.item("counter file", True, f"{len(rows)} frame rows")
    try:
        window = read_window(args.window)
    except CountError as error:
        report.item("window file", False, str(error))
        return report.finish()

    period = window["period_ps"]
    frame_ps = window["frame_cycles"] * period
    span = window["to_ps"] - window["from_ps"]
    frames = span // frame_ps if frame_ps > 0 else 0
    report.item("window length", window["frame_cycles"] == 260 and span == frames * frame_ps
                and frames >= MIN_FRAMES and frames == window["frames"],
                f"{span} ps, {span / frame_ps if frame_ps else 0:.3f} frames of {window['frame_cycles']} cycles "
                f"at {period} ps, at least {MIN_FRAMES} whole frames needed")

    if args.saif:
        try:
            duration = saif_duration(args.saif)
            report.item("activity duration", duration == span, f"{duration} ps in the activity, window {span} ps")
        except CountError as error:
            report.item("activity duration", False, str(error))

    # Frame starts in ps, at the edge that ends cycle 0. The window opens a
    # quarter period into cycle 0. The bench gives the first epoch only once
    # the load has drained and the ARM reads back, so the load has ended when
    # the window begins after the first epoch's frame 0, whose pipeline
    # starts empty.
    first_edge = window["from_ps"] + period - period // 4
    starts = {}
    for row in rows:
        starts.setdefault((row["instance"], row["macro"]), {})[round(row["start_ns"] * 1000)] = row
    epoch_zero = [round(row["start_ns"] * 1000) for row in rows if row["epoch"] == 0 and row["frame"] == 0]
    if not epoch_zero:
        report.item("window start", False, "no frame_start in the run, so the load never ended")
        return report.finish()
    load_end = max(epoch_zero)
    opening = [macro_rows.get(first_edge) for macro_rows in starts.values()]
    if first_edge < load_end:
        where = f"inside the load, {(load_end - first_edge) / frame_ps:.2f} frames before the first epoch's frame 0"
        good = False
    elif first_edge < load_end + frame_ps:
        where = "in the first epoch's frame 0"
        good = False
    elif None in opening or len({(row["epoch"], row["frame"]) for row in opening}) != 1:
        where = "off the frame starts of the counts"
        good = False
    else:
        where = f"at epoch {opening[0]['epoch']} frame {opening[0]['frame']}"
        good = (opening[0]["epoch"], opening[0]["frame"]) == (window["epoch"], window["first_frame"])
        if not good:
            where += f", the window file names epoch {window['epoch']} frame {window['first_frame']}"
    report.item("window start", good, f"first frame edge at {first_edge} ps {where}; "
                f"the first epoch's frame 0 starts at {load_end} ps")

    # Every frame of the window in every macro
    for instance in INSTANCES:
        for macro in MACROS:
            macro_rows = starts.get((instance, macro), {})
            faults = []
            for index in range(max(frames, 0)):
                row = macro_rows.get(first_edge + index * frame_ps)
                if row is None:
                    faults.append(f"frame {index} absent")
                    continue
                what = f"epoch {row['epoch']} frame {row['frame']}"
                if row["edges"] != window["frame_cycles"]:
                    faults.append(f"{what} has {row['edges']} edges, ended by {row['end']}")
                if row["unknown"] or row["unknown_address"] or row["bist"]:
                    faults.append(f"{what} has {row['unknown'] + row['unknown_address']} unknown and {row['bist']} "
                                  "BIST edges")
                if macro in STATE_MACROS and (row["read"] != SLOT_ACCESSES or row["write_back"] != SLOT_ACCESSES
                                              or row["read_write"]):
                    faults.append(f"{what} holds {row['read']} reads, {row['write_back']} write-backs and "
                                  f"{row['read_write']} reads with writes")
            name = f"frames {instance} {short(macro)}"
            if macro in STATE_MACROS or faults:
                text = f"{frames} frames of {SLOT_ACCESSES} reads and {SLOT_ACCESSES} write-backs" \
                    if macro in STATE_MACROS else f"{frames} frames without unknown pins"
                report.item(name, not faults, "; ".join(faults[:3]) + (" ..." if len(faults) > 3 else "")
                            if faults else text)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
