#!/usr/bin/env python3
# ============================================================================
# check_service_pricing.py : macro power priced per counted access
# ============================================================================

import argparse
import itertools
import json
import math
import re
import sys
from collections import defaultdict

from check_lines import InputError, Report

CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN")
ACCESS_STATES = {
    "reads":    (True, False, True),
    "writes":   (True, True, False),
    "enabled":  (True, False, False),
    "disabled": (False, False, False),
}
# Cycles with both enables, and disabled cycles with an enable high, are
# priced at their own states when a count file gives them. The disabled
# kinds are part of the disabled count.
JOINT_STATES = {"read_writes": (True, True, True)}
DISABLED_STATES = {
    "disabled_write":      (False, True, False),
    "disabled_read":       (False, False, True),
    "disabled_read_write": (False, True, True),
}


# ============================================================================
# Liberty
# ============================================================================

def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise InputError("unbalanced braces")


def when_states(condition, where):
    """The control-pin states (A_MEN, A_WEN, A_REN) in which a when holds."""
    expression = condition
    for pin in CONTROL_PINS:
        expression = re.sub(rf"\b{pin}\b", pin.lower(), expression)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if re.search(r"[^a-z_()\s]", expression) or \
            set(re.findall(r"[a-z_]+", expression)) - {"not", "and", "or", "a_men", "a_wen", "a_ren"}:
        raise InputError(f"{where}: the when \"{condition}\" names a pin other than {', '.join(CONTROL_PINS)}")
    states = []
    for state in itertools.product((False, True), repeat=3):
        if eval(expression, {}, dict(zip(("a_men", "a_wen", "a_ren"), state))):
            states.append(state)
    return states


def scalar(body, kind, where):
    found = re.search(rf"{kind}_power\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{(.*?)\}}", body, re.S)
    if not found:
        return 0.0
    if found[1] != "scalar":
        raise InputError(f"{where}: {kind}_power uses table {found[1]}; only scalar clock-pin tables are priced")
    values = re.search(r"values\s*\(\s*\"?([-+\d.eE]+)\"?\s*\)", found[2])
    if not values:
        raise InputError(f"{where}: unreadable {kind}_power values")
    return float(values[1])


def read_macro_liberty(path):
    """Energy a cycle (rise and fall, pJ) of the clock pin in each state of
    the control pins, with the when groups as written, and the leakage (W)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
    scales = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}
    if not unit or unit[1] not in scales:
        raise InputError(f"{path}: no leakage_power_unit")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-+\d.eE]+)", text, re.M)
    if not leakage:
        raise InputError(f"{path}: no cell_leakage_power")
    clock = re.search(r"pin\s*\(\s*\"?A_CLK\"?\s*\)", text)
    if not clock:
        raise InputError(f"{path}: no pin A_CLK")
    body = group_body(text, clock.end())

    groups = []
    energy = {}
    for found in re.finditer(r"internal_power\s*\(\s*\)", body):
        group = group_body(body, found.end())
        where = f"{path} A_CLK internal_power {len(groups) + 1}"
        condition = re.search(r"when\s*:\s*\"([^\"]+)\"", group)
        if not condition:
            raise InputError(f"{where}: no when, so the states cannot be priced apart")
        value = scalar(group, "rise", where) + scalar(group, "fall", where)
        for state in when_states(condition[1], where):
            if state in energy:
                raise InputError(f"{where}: state {state_name(state)} is also under an earlier when")
            energy[state] = value
        groups.append((condition[1], value))
    if not groups:
        raise InputError(f"{path}: A_CLK has no internal_power")
    for access, state in {**ACCESS_STATES, **JOINT_STATES, **DISABLED_STATES}.items():
        if state not in energy:
            raise InputError(f"{path}: no when of A_CLK covers the state of {access} ({state_name(state)})")
    return {"energy": energy, "groups": groups, "leakage_w": float(leakage[1]) * scales[unit[1]]}


def state_name(state):
    return " & ".join(("" if high else "!") + pin for pin, high in zip(CONTROL_PINS, state))


# ============================================================================
# Prices
# ============================================================================

def check_counts(name, counts):
    """Counts of one macro over a window: reads, writes, enabled without
    access and disabled cycles, which together fill the window."""
    for key in ("cycles", *ACCESS_STATES, *[key for key in (*JOINT_STATES, *DISABLED_STATES, "unknown")
                                            if key in counts]):
        value = counts.get(key)
        if not isinstance(value, int) or isinstance(value, bool) or value < 0:
            raise InputError(f"{name}: {key} is {value!r}, not a count")
    if counts["cycles"] == 0:
        raise InputError(f"{name}: the window has no cycles")
    if counts.get("unknown", 0):
        raise InputError(f"{name}: {counts['unknown']} cycles have an unknown enable")
    filled = sum(counts[key] for key in ACCESS_STATES) + sum(counts.get(key, 0) for key in JOINT_STATES)
    if filled != counts["cycles"]:
        raise InputError(f"{name}: reads {counts['reads']}, writes {counts['writes']}, enabled "
                         f"{counts['enabled']} and disabled {counts['disabled']} add up to {filled} "
                         f"of {counts['cycles']} cycles")
    if sum(counts.get(key, 0) for key in DISABLED_STATES) > counts["disabled"]:
        raise InputError(f"{name}: more disabled cycles with an enable high than disabled cycles")


def check_duties(name, counts, duties, tolerance):
    """The enables' duties in a net table against the counted cycles, which
    differ when the two cover other windows."""
    joint = counts.get("read_writes", 0)
    counted = {"A_MEN": counts["reads"] + counts["writes"] + counts["enabled"] + joint,
               "A_REN": counts["reads"] + joint, "A_WEN": counts["writes"] + joint}
    for pin, cycles in counted.items():
        duty = cycles / counts["cycles"]
        if abs(duty - duties[pin]) > max(tolerance * duties[pin], 1e-6):
            raise InputError(f"{name}/{pin} is high in {duty:.6f} of the counted window and {duties[pin]:.6f} "
                             "of the net table's")


def access_power(counts, liberty, period_ns):
    """Clock-pin power (W) at the counted accesses, by kind."""
    seconds = counts["cycles"] * period_ns * 1e-9
    energy = liberty["energy"]
    prices = {key: counts[key] * energy[state] * 1e-12 / seconds for key, state in ACCESS_STATES.items()}
    prices["read_writes"] = counts.get("read_writes", 0) * energy[JOINT_STATES["read_writes"]] * 1e-12 / seconds
    for key, state in DISABLED_STATES.items():
        prices["disabled"] += counts.get(key, 0) * (energy[state] - energy[ACCESS_STATES["disabled"]]) * 1e-12 / seconds
    return prices


def state_shares(counts, duties):
    """Each control-pin state's share of the cycles, as counted and as the
    static timer takes it from independent duties."""
    counted = defaultdict(float)
    for key, state in {**ACCESS_STATES, **JOINT_STATES, **DISABLED_STATES}.items():
        counted[state] += counts.get(key, 0) / counts["cycles"]
    for key in DISABLED_STATES:
        counted[ACCESS_STATES["disabled"]] -= counts.get(key, 0) / counts["cycles"]
    shares = {}
    for state in itertools.product((False, True), repeat=3):
        chance = 1.0
        for pin, high in zip(CONTROL_PINS, state):
            chance *= duties[pin] if high else 1.0 - duties[pin]
        shares[state] = (counted[state], chance)
    return shares


def timer_clock_power(duties, liberty, clock_rate):
    """Clock-pin power (W) as the static timer prices it: each when state at
    the product of the pins' duties, taken as independent."""
    total = 0.0
    for state, energy in liberty["energy"].items():
        chance = 1.0
        for pin, high in zip(CONTROL_PINS, state):
            chance *= duties[pin] if high else 1.0 - duties[pin]
        total += energy * 1e-12 * chance * clock_rate
    return total


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="macro power priced per counted access")
    parser.add_argument("--liberty", action="append", default=[], metavar="CELL=FILE", required=True)
    parser.add_argument("--counts", required=True, help="JSON: macro name to cell, cycles and access counts, "
                                                        "alone or under \"macros\"")
    parser.add_argument("--period", type=float, required=True, help="clock period, ns")
    parser.add_argument("--duties", help="lines of MACRO PIN DUTY from the net table of the same window")
    parser.add_argument("--duty-tolerance", type=float, default=0.2, help="percent of the duty")
    options = parser.parse_args()

    report = Report("macro pricing")
    try:
        libraries = {}
        for entry in options.liberty:
            cell, _, path = entry.partition("=")
            libraries[cell] = read_macro_liberty(path)
        report.item("liberty", True, ", ".join(f"{cell} {len(library['groups'])} when groups"
                                               for cell, library in libraries.items()))
    except InputError as error:
        report.item("liberty", False, str(error))
        return report.finish()

    try:
        macros = json.load(open(options.counts))
        if isinstance(macros, dict) and isinstance(macros.get("macros"), dict):
            macros = macros["macros"]
    except (OSError, ValueError) as error:
        report.item("counts", False, f"{options.counts}: {error}")
        return report.finish()
    if not isinstance(macros, dict) or not macros:
        report.item("counts", False, f"{options.counts}: no macro")
        return report.finish()
    duties = defaultdict(dict)
    if options.duties:
        try:
            for number, line in enumerate(open(options.duties), 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 3 or fields[1] not in CONTROL_PINS:
                    raise InputError(f"{options.duties}:{number}: unparsed line: {line.strip()}")
                duties[fields[0]][fields[1]] = float(fields[2])
        except (OSError, ValueError, InputError) as error:
            report.item("duties", False, str(error))
            return report.finish()
    for name, counts in sorted(macros.items()):
        try:
            if not isinstance(counts, dict) or counts.get("cell") not in libraries:
                raise InputError(f"{name}: cell {counts.get('cell') if isinstance(counts, dict) else None!r} "
                                 "has no Liberty")
            check_counts(name, counts)
            if options.duties:
                if set(duties.get(name, {})) != set(CONTROL_PINS):
                    raise InputError(f"{name}: the duties file lacks some of {', '.join(CONTROL_PINS)}")
                check_duties(name, counts, duties[name], options.duty_tolerance / 100.0)
            prices = access_power(counts, libraries[counts["cell"]], options.period)
            total = sum(prices.values()) + libraries[counts["cell"]]["leakage_w"]
            if not math.isfinite(total):
                raise InputError(f"{name}: the price is {total}")
            report.item(f"counts {name}", True,
                        f"{total * 1e3:.3f} mW (reads {prices['reads'] * 1e3:.3f}, writes {prices['writes'] * 1e3:.3f})")
        except InputError as error:
            report.item(f"counts {name}", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
