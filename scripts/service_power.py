#!/usr/bin/env python3
# ============================================================================
# service_power.py : power at the service loads, macros per access
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import check_power
import check_service_pricing as pricing
from check_lines import InputError

# Units and classes as the release 1.4 power analysis assigns them
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import power_analysis

PARTITIONS = ["u_group0", "u_group1", "u_group2", "u_group3"]
CORNERS = ["slow", "typ", "fast"]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MACRO_CELLS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
TOP_UNITS = ["u_host_ingress", "u_apb_regfile", "u_epoch_timer", "u_crossbar"]
DUTY_TOLERANCE = 0.002
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


# ============================================================================
# Inputs
# ============================================================================

def read_table_duties(figures_path):
    """Duty of every net (net tables) or pin (pin tables) that the session
    read, by plain name with the instance path."""
    duties = {}
    for line in open(figures_path):
        words = line.split()
        if words[:1] == ["table"]:
            scope, path = words[1], words[2]
            prefix = "" if scope == "." else scope + "/"
            for entry in open(path):
                found = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', entry.rstrip("\n"))
                if found:
                    name = found[1].replace("\\", "")
                    duties[prefix + name] = float(found[3])
        elif words[:1] == ["nets"]:
            for entry in open(words[1]):
                fields = entry.split()
                if len(fields) == 3:
                    duties[fields[0].replace("\\", "")] = float(fields[2])
    return duties


def read_macro_pins(path, duties):
    """Pins of each macro in the session, with the table's duty of A_MEN,
    A_WEN and A_REN and the clock pin's rate and slew."""
    macros = defaultdict(dict)
    lines = open(path).read().splitlines()
    if lines[-1:] != ["end"]:
        raise InputError(f"{path}: the session stopped before its end")
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise InputError(f"{path}: unparsed line: {line}")
        instance, pin, net, density, duty, origin, slew = fields
        instance = instance.replace("\\", "")
        if pin == "A_CLK":
            macros[instance]["clock_rate"] = float(density) / 2
            macros[instance]["slew_ns"] = float(slew)
            continue
        if origin != "user":
            raise InputError(f"{path}: {instance}/{pin} takes its activity from {origin}, not from the table")
        keys = [net.replace("\\", ""), f"{instance}.{pin}", f"{instance}/{pin}"]
        if "/" in instance:
            scope, _, inner = instance.rpartition("/")
            keys.append(f"{scope}/{inner}.{pin}")
        found = [duties[key] for key in keys if key in duties]
        if not found:
            raise InputError(f"{path}: the activity gives no duty for {instance}/{pin} (net {net})")
        if abs(found[0] - float(duty)) > 0.0015:
            raise InputError(f"{path}: {instance}/{pin} has duty {duty} in the session, {found[0]} in the table")
        macros[instance][pin] = found[0]
    return macros


def read_instances(stem):
    try:
        rows = json.loads(check_power.plain_json(f"{stem}_instances.json"))
        return {row["name"].replace("\\", ""): (float(row["internal"]), float(row["switching"]),
                                                float(row["leakage"]), float(row["total"])) for row in rows}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"unreadable power report of {stem} ({error})")


def check_session(stem, minimum_coverage):
    """The session's own figures: it ran to the end, read its activity and
    reached enough pins."""
    try:
        figures = check_power.read_figures(f"{stem}.fig")
    except check_power.CaseError as error:
        raise InputError(str(error))
    problems = figures["errors"] + [f"missing {path}" for path in figures["missing"]]
    if not figures["end"]:
        problems.append("the session stopped before its end")
    if problems:
        raise InputError(f"{stem}: " + "; ".join(problems))
    counted = sum(count for origin, count in figures["origins"].items() if origin in check_power.COUNTED_ORIGINS)
    coverage = 100.0 * counted / figures["pins"]
    if coverage < minimum_coverage:
        raise InputError(f"{stem}: activity on {coverage:.1f} % of {figures['pins']} pins")
    return figures["clocks"]["clk_core"], coverage


def read_counts(path):
    """Per macro of one partition instance: cell, window cycles and the
    cycles of each access kind."""
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    macros = data.get("macros") if isinstance(data, dict) else None
    if not isinstance(macros, dict) or not macros:
        raise InputError(f"{path}: no macros")
    for name, counts in macros.items():
        pricing.check_counts(f"{path} {name}", counts)
    return data


# ============================================================================
# Pricing of one session
# ============================================================================

def price_session(stem, counts_of, libraries, minimum_coverage, macro_count):
    """Instance rows of one session with each macro at its per-access
    figure, and the macros' figures."""
    period, coverage = check_session(stem, minimum_coverage)
    rows = read_instances(stem)
    duties = read_table_duties(f"{stem}.fig")
    pins = read_macro_pins(f"{stem}.macros", duties)
    if len(pins) != macro_count:
        raise InputError(f"{stem}: {len(pins)} macros found, {macro_count} counted")
    macros = {}
    for name, pin in sorted(pins.items()):
        scope, _, inner = name.rpartition("/")
        counts = counts_of(scope, inner)
        library = libraries[counts["cell"]]
        pricing.check_duties(f"{stem}: {name}", counts, pin, DUTY_TOLERANCE)
        timer_clock = pricing.timer_clock_power(pin, library, pin["clock_rate"])
        internal, switching, leakage, total = rows[name]
        other = internal - timer_clock
        if other < -0.01 * internal - 1e-9:
            raise InputError(f"{stem}: {name} draws {internal * 1e3:.4f} mW internal, below the "
                             f"{timer_clock * 1e3:.4f} mW rebuilt for its clock pin")
        if abs(pin["clock_rate"] * period * 1e-9 - 1.0) > 1e-3:
            raise InputError(f"{stem}: {name} clock pin runs at {pin['clock_rate']:.6g} Hz, not once a cycle")
        prices = pricing.access_power(counts, library, period)
        access_clock = sum(prices.values())
        service_internal = other + access_clock
        rows[name] = (service_internal, switching, leakage, service_internal + switching + leakage)
        macros[name] = {
            "cell": counts["cell"], "slew_ns": pin["slew_ns"],
            "duties": {key: pin[key] for key in pricing.CONTROL_PINS},
            "counts": {key: counts[key] for key in ("cycles", *pricing.ACCESS_STATES)},
            "states": [[pricing.state_name(state), library["energy"][state], counted, chance]
                       for state, (counted, chance) in pricing.state_shares(counts, pin).items()],
            "timer_w": total, "timer_clock_w": timer_clock, "other_pins_w": other,
            "access_w": prices, "service_w": rows[name][3],
        }
    return {"period_ns": period, "coverage": coverage, "rows": rows, "macros": macros,
            "timer_total_w": sum(entry[3] for entry in read_instances(stem).values()),
            "service_total_w": sum(entry[3] for entry in rows.values())}


def write_instances(path, rows, cells, extra=()):
    with open(path, "w") as output:
        output.write(HEADER)
        for name, entry in sorted(rows.items()):
            output.write(f"{name}\t{cells.get(name, '-')}\t" + "\t".join(f"{value:.6e}" for value in entry) + "\n")
        for name, cell, entry in extra:
            output.write(f"{name}\t{cell}\t" + "\t".join(f"{value:.6e}" for value in entry) + "\n")


# ============================================================================
# Units and classes
# ============================================================================

def partition_classes(netlist, cell_liberty, cache):
    if cache.is_file():
        data = json.loads(cache.read_text())
        if data.get("netlist") == str(netlist) and data.get("mtime") == os.path.getmtime(netlist):
            return data["cells"], data["units"], data["classes"]
    directions, sequential = power_analysis.read_cell_pins(cell_liberty)
    instances = power_analysis.read_netlist(netlist)
    drivers, sinks = power_analysis.connectivity(instances, directions)
    units, classes, _ = power_analysis.classify(instances, sequential, drivers, sinks)
    cells = {name: cell for name, (cell, _) in instances.items()}
    cache.write_text(json.dumps({"netlist": str(netlist), "mtime": os.path.getmtime(netlist), "cells": cells,
                                 "units": units, "classes": classes}))
    return cells, units, classes


def top_classes(netlist, cell_liberty):
    """The top's classes by cell and name. Its clock tree starts from three
    clocks, so the partition's walk from clk_core does not apply."""
    _, sequential = power_analysis.read_cell_pins(cell_liberty)
    instances = power_analysis.read_netlist(netlist)
    cells, units, classes = {}, {}, {}
    for name, (cell, _) in instances.items():
        cells[name] = cell
        first = re.split(r"[./]", name)[0]
        clock = re.match(r"(clkbuf_|clock_)", name) is not None and power_analysis.is_buffer(cell)
        units[name] = "clock tree" if clock else first if first in TOP_UNITS else "top logic"
        if "slgcp" in cell:
            classes[name] = "clock gates"
        elif clock:
            classes[name] = "clock buffers"
        elif power_analysis.is_flop(cell, sequential):
            classes[name] = "registers"
        elif name.startswith("spare_") or re.search(r"tie(lo|hi)|antenna|fill|decap", cell):
            classes[name] = "ties, diodes and spares"
        elif name.startswith(power_analysis.REPAIR_PREFIXES) or "dlygate" in cell:
            classes[name] = "hold and repair buffers"
        else:
            classes[name] = "logic"
    for instance in PARTITIONS:
        cells[instance] = "beacon_group"
        units[instance] = "partitions"
        classes[instance] = "partitions"
    return cells, units, classes


def split(rows, keys):
    totals = defaultdict(float)
    for name, entry in rows.items():
        totals[keys.get(name, "unassigned")] += entry[3]
    return totals


# ============================================================================
# Tables
# ============================================================================

def write_table(path, title, header, rows):
    widths = [max(len(str(header[column])), *(len(str(row[column])) for row in rows)) for column in range(len(header))]
    with open(path, "w") as output:
        output.write("# written by scripts/service_power.py\n")
        output.write(f"# {title}\n")
        output.write("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                               for column, (text, width) in enumerate(zip(header, widths))) + "\n")
        for row in rows:
            output.write("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                                   for column, (text, width) in enumerate(zip(row, widths))) + "\n")


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power at the service loads with the macros per access")
    parser.add_argument("--out", required=True, help="folder of the sessions, LOAD/LEVEL/func_CORNER")
    parser.add_argument("--activity", required=True, help="folder of the loads' activity, LOAD/...")
    parser.add_argument("--counts", default="{activity}/{load}/{instance}.counts.json",
                        help="count file of a partition instance")
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--reference-load", required=True, help="the sustained workload, shown beside")
    parser.add_argument("--typical-load", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--kit", required=True, help="libs.ref of the kit")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json (die area)")
    parser.add_argument("--min-coverage", type=float, default=90.0)
    options = parser.parse_args()

    out = Path(options.out)
    kit = Path(options.kit)
    failures = []
    cell_liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    part_cells, part_units, part_classes = partition_classes(options.partition_netlist, cell_liberty,
                                                             out / "partition_classes.json")
    top_cells, top_units, top_class = top_classes(options.top_netlist, cell_liberty)
    try:
        die_area = float(json.load(open(options.top_report))["figures"]["die_area_um2"]) * 1e-6
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"SERVICE POWER FAIL: no die area in {options.top_report} ({error})")

    loads = list(dict.fromkeys([options.reference_load, *options.loads]))
    results = {}
    for load in loads:
        counts = {}
        for instance in PARTITIONS:
            path = options.counts.format(activity=options.activity, load=load, instance=instance)
            try:
                counts[instance] = read_counts(path)["macros"]
            except InputError as error:
                failures.append(str(error))
        if len(counts) != len(PARTITIONS):
            continue
        for corner in options.corners:
            partitions = {}
            try:
                libraries = {cell: pricing.read_macro_liberty(
                                 kit / "sg13g2_sram" / "lib" / f"{cell}_{MACRO_CORNERS[corner]}.lib")
                             for cell in MACRO_CELLS}
                for instance in PARTITIONS:
                    stem = out / load / f"beacon_group_{instance}" / f"func_{corner}"
                    result = price_session(stem, lambda scope, name, instance=instance: counts[instance][name],
                                           libraries, options.min_coverage, len(counts[instance]))
                    write_instances(f"{stem}.instances.tsv", result["rows"], part_cells)
                    partitions[instance] = result
                stem = out / load / "fayette_core" / f"func_{corner}"
                flat = price_session(stem, lambda scope, name: counts[scope][name], libraries, options.min_coverage,
                                     sum(len(macros) for macros in counts.values()))
            except (InputError, KeyError, OSError) as error:
                failures.append(f"{load} {corner}: {error}")
                continue

            # The partition instances stand in the top's table at zero, as in
            # sign-off's, and their power is in their own tables
            own = {name: entry for name, entry in flat["rows"].items() if "/" not in name}
            write_instances(f"{stem}.instances.tsv", own, top_cells,
                            [(instance, "beacon_group", (0.0, 0.0, 0.0, 0.0)) for instance in PARTITIONS])
            extra = [(instance, "beacon_group", (sum(e[0] for e in partitions[instance]["rows"].values()),
                                                 sum(e[1] for e in partitions[instance]["rows"].values()),
                                                 sum(e[2] for e in partitions[instance]["rows"].values()),
                                                 partitions[instance]["service_total_w"]))
                     for instance in PARTITIONS]
            top_own = sum(entry[3] for entry in own.values())
            timer_own = sum(entry[3] for name, entry in read_instances(stem).items() if "/" not in name)
            summary = {
                "load": load, "corner": corner, "period_ns": flat["period_ns"],
                "top_own_w": top_own, "top_own_timer_w": timer_own,
                "flat_timer_w": flat["timer_total_w"], "flat_service_w": flat["service_total_w"],
                "partitions": {instance: {"timer_w": partitions[instance]["timer_total_w"],
                                          "service_w": partitions[instance]["service_total_w"],
                                          "macros": partitions[instance]["macros"],
                                          "units": split(partitions[instance]["rows"], part_units),
                                          "classes": split(partitions[instance]["rows"], part_classes)}
                               for instance in PARTITIONS},
                "top_units": split({**own, **{name: entry for name, _, entry in extra}}, top_units),
                "top_classes": split({**own, **{name: entry for name, _, entry in extra}}, top_class),
            }
            summary["block_timer_w"] = timer_own + sum(p["timer_w"] for p in summary["partitions"].values())
            summary["block_service_w"] = top_own + sum(p["service_w"] for p in summary["partitions"].values())
            (out / load / f"summary_{corner}.json").write_text(json.dumps(summary, indent=1) + "\n")
            results[(load, corner)] = summary

    write_tables(out, results, loads, options, die_area, failures)
    for failure in failures:
        print(f"SERVICE POWER FAIL {failure}")
    missing = [(load, corner) for load in loads for corner in options.corners if (load, corner) not in results]
    if failures or missing:
        print(f"SERVICE POWER FAIL: {len(missing)} of {len(loads) * len(options.corners)} load and corner cases "
              "were not priced")
        return 1
    print(f"SERVICE POWER PASS: {len(results)} load and corner cases, tables in {out}")
    return 0


def write_tables(out, results, loads, options, die_area, failures):
    corners = options.corners
    reference = options.reference_load

    # Totals of every load and corner
    rows = []
    for load in loads:
        for corner in corners:
            summary = results.get((load, corner))
            if not summary:
                continue
            partitions = summary["partitions"]
            rows.append([load, corner, *[mw(partitions[i]["timer_w"]) for i in PARTITIONS],
                         *[mw(partitions[i]["service_w"]) for i in PARTITIONS],
                         mw(summary["top_own_w"]), mw(summary["block_timer_w"]), mw(summary["block_service_w"]),
                         mw(summary["flat_timer_w"]), mw(summary["flat_service_w"])])
    write_table(out / "totals.txt", "Power by load and corner (func, static timer; service = macros per access), mW",
                ["load", "corner", *[f"{i}_timer" for i in PARTITIONS], *[f"{i}_service" for i in PARTITIONS],
                 "top_own", "block_timer", "block_service", "flat_timer", "flat_service"], rows)

    # The layout tool's own figures beside the timer's
    rows = []
    for load in loads:
        for corner in corners:
            summary = results.get((load, corner))
            if not summary:
                continue
            figures = []
            for scope in [f"beacon_group_{instance}" for instance in PARTITIONS] + ["fayette_core"]:
                stem = out / load / scope / f"layout_{corner}"
                try:
                    check_session(stem, options.min_coverage)
                    figures.append(sum(entry[3] for entry in read_instances(stem).values()))
                except InputError as error:
                    failures.append(f"{load} {corner} layout tool: {error}")
                    figures.append(None)
            timer = [summary["partitions"][instance]["timer_w"] for instance in PARTITIONS] + [summary["flat_timer_w"]]
            rows.append([load, corner] + [mw(value) if value is not None else "-" for value in figures] +
                        [mw(value) for value in timer] +
                        [f"{100.0 * (value / reference - 1.0):+.1f}" if value is not None else "-"
                         for value, reference in zip(figures, timer)])
    write_table(out / "layout_tool.txt", "The layout tool's own figures beside the static timer's, func, "
                "each with its own macro model, mW",
                ["load", "corner", *[f"{i}_layout" for i in PARTITIONS], "flat_layout",
                 *[f"{i}_timer" for i in PARTITIONS], "flat_timer",
                 *[f"{i}_%" for i in PARTITIONS], "flat_%"], rows)

    # Macros: timer against per access, with the timer's clock-pin model
    rows = []
    for load in loads:
        for corner in corners:
            summary = results.get((load, corner))
            if not summary:
                continue
            for instance in PARTITIONS:
                for name, macro in summary["partitions"][instance]["macros"].items():
                    counted = macro["counts"]
                    rows.append([load, corner, instance, name.replace(".u_sram.u_macro", "").replace(".u_macro", ""),
                                 counted["reads"], counted["writes"], counted["enabled"], counted["disabled"],
                                 counted["cycles"], f"{macro['duties']['A_MEN']:.4f}",
                                 f"{macro['duties']['A_REN']:.4f}", f"{macro['duties']['A_WEN']:.4f}",
                                 f"{macro['slew_ns']:.3f}", mw(macro["timer_w"]), mw(macro["timer_clock_w"]),
                                 mw(sum(macro["access_w"].values())), mw(macro["other_pins_w"]),
                                 mw(macro["service_w"]), f"{macro['service_w'] / macro['timer_w']:.2f}"])
    write_table(out / "macros.txt", "Macros per counted access against the static timer's when states, mW",
                ["load", "corner", "instance", "macro", "reads", "writes", "enabled", "disabled", "cycles",
                 "A_MEN", "A_REN", "A_WEN", "clk_slew_ns", "timer", "timer_clock_pin", "access_clock_pin",
                 "other_pins", "service", "ratio"], rows)

    # The gap by clock-pin state: the timer's chance of each when state from
    # independent duties against the counted share of the cycles
    rows = []
    for load in loads:
        for corner in corners:
            summary = results.get((load, corner))
            if not summary:
                continue
            for name, macro in summary["partitions"]["u_group0"]["macros"].items():
                clock_rate = 1e9 / summary["period_ns"]
                for state, energy, counted, chance in macro["states"]:
                    if not energy and not counted and chance < 1e-4:
                        continue
                    rows.append([load, corner, name.replace(".u_sram.u_macro", "").replace(".u_macro", ""), state,
                                 f"{energy:.4f}", f"{counted:.4f}", f"{chance:.4f}",
                                 mw(energy * 1e-12 * counted * clock_rate), mw(energy * 1e-12 * chance * clock_rate)])
    write_table(out / "macro_states.txt", "u_group0's macro clock pin by state: counted share against the timer's "
                "product of duties, mW", ["load", "corner", "macro", "state", "energy_pJ", "counted_share",
                                          "timer_share", "counted_mW", "timer_mW"], rows)

    # Worst load per corner, by the block's service figure
    worst = {}
    for corner in corners:
        cases = [(results[(load, corner)]["block_service_w"], load) for load in loads
                 if load != reference and (load, corner) in results]
        if cases:
            worst[corner] = max(cases)[1]
    rows = []
    for corner in corners:
        for load, label in ((worst.get(corner), "worst"), (reference, "sustained")):
            summary = results.get((load, corner))
            if not summary:
                continue
            block = summary["block_service_w"]
            rows.append([corner, label, load, mw(summary["top_own_w"]),
                         *[mw(summary["partitions"][i]["service_w"]) for i in PARTITIONS], mw(block),
                         mw(summary["block_timer_w"]), f"{block * 1e3 / die_area:.3f}",
                         f"{summary['block_timer_w'] * 1e3 / die_area:.3f}"])
    write_table(out / "block.txt", f"Block power and density over the block's outline ({die_area:.4f} mm2), "
                "func, top and four partitions each at its own activity",
                ["corner", "case", "load", "top_mW", *[f"{i}_mW" for i in PARTITIONS], "block_mW",
                 "block_timer_mW", "mW_per_mm2", "timer_mW_per_mm2"], rows)

    # Units and classes of the typical and the worst load, sustained beside
    for corner in corners:
        cases = [(reference, "sustained"), (options.typical_load, "typical"), (worst.get(corner), "worst")]
        cases = [(load, label) for load, label in cases if (load, corner) in results]
        for kind, singular in (("units", "unit"), ("classes", "class")):
            keys = []
            for load, _ in cases:
                for instance in PARTITIONS:
                    keys += [key for key in results[(load, corner)]["partitions"][instance][kind] if key not in keys]
            header = ["partition " + singular] + [f"{label}_{load}_{instance}" for load, label in cases
                                                   for instance in PARTITIONS]
            rows = [[key] + [mw(results[(load, corner)]["partitions"][instance][kind].get(key, 0.0))
                             for load, _ in cases for instance in PARTITIONS] for key in keys]
            rows.append(["total"] + [mw(results[(load, corner)]["partitions"][instance]["service_w"])
                                     for load, _ in cases for instance in PARTITIONS])
            write_table(out / f"partition_{kind}_{corner}.txt",
                        f"Partition power by {singular} at {corner}, func, macros per access, mW", header, rows)

            key = f"top_{kind}"
            keys = []
            for load, _ in cases:
                keys += [name for name in results[(load, corner)][key] if name not in keys]
            rows = [[name] + [mw(results[(load, corner)][key].get(name, 0.0)) for load, _ in cases] for name in keys]
            rows.append(["total"] + [mw(results[(load, corner)]["block_service_w"]) for load, _ in cases])
            write_table(out / f"top_{kind}_{corner}.txt",
                        f"Block power by top {singular} at {corner}, func, partitions at their own "
                        "activity and macros per access, mW",
                        [f"top {singular}"] + [f"{label}_{load}" for load, label in cases], rows)


if __name__ == "__main__":
    sys.exit(main())
