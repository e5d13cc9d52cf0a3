#!/usr/bin/env python3
# ============================================================================
# check_flat_clock.py : flat insertion delay and skew of one clock
# ============================================================================

import argparse
import os
import sys

from check_lines import Figures, InputError, Report, check_annotation, number

KEYS = ("annotation", "unannotated", "partial", "sink")


def read_sinks(figures):
    """(level, kind, arrival, pin) of every sink. The arrival is the mean of
    the early and late arrival, which takes out the symmetric derate."""
    sinks = []
    for index, words in figures.get("sink"):
        where = figures.where(index)
        if len(words) != 5 or words[1] not in ("register", "macro"):
            raise InputError(f"{where}: unparsed sink line")
        early = number(words[2], where)
        late = number(words[3], where)
        if not 0 <= early <= late < 1e6:
            raise InputError(f"{where}: {words[4]} has no clock arrival ({words[2]}, {words[3]})")
        sinks.append((words[0], words[1], (early + late) / 2, words[4]))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", default=[], help="partition instance")
    parser.add_argument("--insertion-max", type=float, required=True, help="ns")
    parser.add_argument("--skew-max", type=float, required=True, help="ns")
    parser.add_argument("figures", help="figures file of the clock session")
    options = parser.parse_args()

    report = Report("flat clock")
    try:
        figures = Figures(options.figures, KEYS)
        problems = figures.problems()
        if problems:
            log = os.path.splitext(options.figures)[0] + ".log"
            raise InputError(f"{'; '.join(problems)} (see {log})")
        check_annotation(report, "annotation", figures)
        sinks = read_sinks(figures)

        # Registers at every level, and macro clock pins in every partition
        for level in ["top"] + options.partition:
            own = [sink for sink in sinks if sink[0] == level]
            registers = sum(1 for sink in own if sink[1] == "register")
            macros = len(own) - registers
            wanted = registers > 0 and (level == "top" or macros > 0)
            text = f"{registers} registers, {macros} macro clock pins"
            if own:
                arrivals = [sink[2] for sink in own]
                text += f", arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns"
            report.item(f"sinks {level}", wanted, text)
        strangers = sorted({sink[0] for sink in sinks} - set(["top"] + options.partition))
        if strangers:
            raise InputError(f"sinks of unknown levels: {', '.join(strangers)}")
        if not sinks:
            raise InputError("no sink")

        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        report.item("insertion delay", latest[2] <= options.insertion_max,
                    f"{latest[2]:.3f} ns at {latest[3]} (at most {options.insertion_max} ns)")
        skew = latest[2] - earliest[2]
        report.item("skew", skew <= options.skew_max,
                    f"{skew:.3f} ns, from {earliest[3]} to {latest[3]} (at most {options.skew_max} ns)")
    except InputError as error:
        report.item("inputs", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
