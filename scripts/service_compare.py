#!/usr/bin/env python3
# ============================================================================
# service_compare.py : own workload activity against sign-off's tables
# ============================================================================

import argparse
import json
import re
import sys

from check_lines import Report

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class TableError(Exception):
    pass


def signoff_table(path):
    table = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                found = ENTRY.match(line.rstrip("\n"))
                if not found:
                    # The table ends with the loop that applies it
                    if line.startswith("foreach ") and table:
                        break
                    raise TableError(f"{path}:{number}: unparsed line")
                table[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    except ValueError:
        raise TableError(f"{path}: a rate or duty is no number")
    if not table:
        raise TableError(f"{path}: empty")
    return table


def net_table(path):
    table = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3:
                    raise TableError(f"{path}:{number}: unparsed line")
                table[words[0].replace("/", ".")] = (float(words[1]), float(words[2]))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    except ValueError:
        raise TableError(f"{path}: a rate or duty is no number")
    if not table:
        raise TableError(f"{path}: empty")
    return table


# Instance pins of a netlist and the nets on them, as INSTANCE.PIN
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def pin_nets(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    pins = {}
    for cell, instance, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        instance = net_name(instance)
        for pin, expression in CONNECTION.findall(connections):
            if expression.startswith("{"):
                names = NAME.findall(expression[1:-1])
                for index, name in enumerate(reversed(names)):
                    pins[f"{instance}.{pin}[{index}]"] = net_name(name)
            elif expression and NAME.fullmatch(expression.strip()):
                pins[f"{instance}.{pin}"] = net_name(expression)
    return pins


def compare_rates(report, name, own, signoff, pins, shown):
    matched = {}
    for entry in signoff:
        net = pins.get(entry, entry)
        if net in own:
            matched[entry] = own[net]
    if not matched:
        report.item(f"{name} pins", False, "no pin of sign-off's table is on a net of the own table")
        return
    own_total = sum(value[0] for value in matched.values())
    signoff_total = sum(signoff[entry][0] for entry in matched)
    unmatched = len(signoff) - len(matched)
    report.note(f"{name} pins", f"{len(matched)} of sign-off's {len(signoff)} entries are on nets of the own "
                f"table, {unmatched} are not (constants and cell-internal pins among them)")
    unmatched_total = sum(signoff[entry][0] for entry in signoff if entry not in matched)
    report.note(f"{name} toggle total", f"{own_total:.6g} /s own, {signoff_total:.6g} /s sign-off "
                f"({100.0 * (own_total - signoff_total) / signoff_total:+.4f} %) over the matched pins; "
                f"{unmatched_total:.6g} /s on sign-off's unmatched entries")
    differing = [entry for entry in matched
                 if abs(matched[entry][0] - signoff[entry][0]) > 1e-3 * max(signoff[entry][0], 1.0)]
    duty_off = [entry for entry in matched if abs(matched[entry][1] - signoff[entry][1]) > 1e-3]
    report.note(f"{name} differing pins", f"{len(differing)} differ in rate by more than 0.1 %, "
                f"{len(duty_off)} in duty by more than 0.001")
    worst = sorted(matched, key=lambda entry: abs(matched[entry][0] - signoff[entry][0]), reverse=True)[:shown]
    for entry in worst:
        report.note(f"{name} worst rate", f"{entry} (net {pins.get(entry, entry)}): {matched[entry][0]:.6g} /s "
                    f"own, {signoff[entry][0]:.6g} /s sign-off, duty {matched[entry][1]:.6g} and "
                    f"{signoff[entry][1]:.6g}")


def main():
    parser = argparse.ArgumentParser(description="workload activity against sign-off's activity tables")
    parser.add_argument("--counts", required=True, help="u_group0's macro counts over the whole run")
    parser.add_argument("--nets", required=True, help="u_group0's net table")
    parser.add_argument("--top-nets", required=True, help="the top's net table")
    parser.add_argument("--partition-activity", required=True, help="the partition's sign-off activity table")
    parser.add_argument("--top-activity", required=True, help="the top's sign-off activity table")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--duty-tolerance", type=float, default=0.2, help="percent of the duty")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    report = Report("service calibration activity")
    try:
        with open(args.counts) as handle:
            macros = json.load(handle)["macros"]
        partition_signoff = signoff_table(args.partition_activity)
        top_signoff = signoff_table(args.top_activity)
        own_partition = net_table(args.nets)
        own_top = net_table(args.top_nets)
        partition_pins = pin_nets(args.partition_netlist)
        top_pins = pin_nets(args.top_netlist)
    except (OSError, ValueError, KeyError, TableError) as error:
        report.item("inputs", False, str(error))
        return report.finish()

    # Pin duties from the counted edges
    for macro, counts in sorted(macros.items()):
        cycles = counts["cycles"]
        counted = {
            "A_MEN": (counts["reads"] + counts["writes"] + counts["read_writes"] + counts["enabled"]) / cycles,
            "A_REN": (counts["reads"] + counts["read_writes"] + counts["disabled_read"]
                      + counts["disabled_read_write"]) / cycles,
        }
        for pin, duty in counted.items():
            entry = partition_signoff.get(f"{macro}.{pin}")
            if entry is None:
                report.item(f"duty {macro.split('.')[0]}.{pin}", False, "no entry in sign-off's table")
                continue
            offset = 100.0 * (duty - entry[1]) / entry[1] if entry[1] else (0.0 if duty == 0 else 100.0)
            report.item(f"duty {macro.split('.')[0]}.{pin}", abs(offset) <= args.duty_tolerance,
                        f"{duty:.6f} counted in {cycles} cycles, {entry[1]:.6f} sign-off ({offset:+.3f} %)")

    compare_rates(report, "partition", own_partition, partition_signoff, partition_pins, args.worst)
    compare_rates(report, "top", own_top, top_signoff, top_pins, args.worst)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
