#!/usr/bin/env python3
# ============================================================================
# lockstep.py : both designs and their register comparisons
# ============================================================================
"""Instances of both prepared designs and their register comparisons."""

import argparse
import json
import re
import sys

# Inputs of the partition, as the miter drives them
INPUTS = {
    "clk_core":    "clk_core",
    "rst_core_n":  "rst_core_n",
    "frame_start": "frame_start",
    "frame_swap":  "frame_swap",
    "hw_valid":    "hw_valid",
    "hw_target":   "hw_target",
    "hw_addr":     "hw_addr",
    "hw_data":     "hw_data",
    "scan_en":     "1'b0",
    "test_mode":   "1'b0",
    "scan_in":     "scan_in",
}

DESIGNS = ("reference", "patched")
FORMS = ("always", "when", "stages", "as", "apart")
NAME = re.compile(r"[A-Za-z_][\w.]*")


def fail(message):
    sys.exit(f"lockstep: {message}")


def signal(design, name):
    """Name of a design's port in the miter."""
    flat = name.replace(".", "__").replace("[", "_").replace("]", "")
    return f"{design}__{flat}"


def read_ports(path, module):
    with open(path) as stream:
        modules = json.load(stream)["modules"]
    if module not in modules:
        fail(f"{path} holds no module {module}")
    return {name: (port["direction"], len(port["bits"])) for name, port in modules[module]["ports"].items()}


def read_table(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 2)
            if len(words) < 2 or words[1] not in FORMS:
                fail(f"{path}:{number}: expected a register and one of {', '.join(FORMS)}")
            name, form = words[0], words[1]
            rest = words[2] if len(words) > 2 else ""
            if name in table:
                fail(f"{path}:{number}: {name} is listed twice")
            if form == "when" and not rest:
                fail(f"{path}:{number}: when needs a condition")
            if form == "stages" and not rest.isdigit():
                fail(f"{path}:{number}: stages needs the width of a stage")
            if form == "as" and not rest:
                fail(f"{path}:{number}: as needs the reference's value")
            table[name] = (form, rest)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="JSON of the prepared reference")
    parser.add_argument("--patched", required=True, help="JSON of the prepared patched design")
    parser.add_argument("--table", required=True, help="register table")
    parser.add_argument("--designs", required=True, help="include to write with both designs")
    parser.add_argument("--registers", required=True, help="include to write with the comparisons")
    parser.add_argument("--listing", required=True, help="listing of the comparisons")
    args = parser.parse_args()

    ports = {
        "reference": read_ports(args.reference, "reference_group"),
        "patched":   read_ports(args.patched, "patched_group"),
    }
    table = read_table(args.table)

    for design in DESIGNS:
        missing = [name for name in INPUTS if ports[design].get(name, ("", 0))[0] != "input"]
        if missing:
            fail(f"the {design} design has no input {', '.join(missing)}")

    unknown = [name for name in table if not any(name in ports[design] for design in DESIGNS)]
    if unknown:
        fail(f"the register table names what neither design has: {', '.join(unknown)}")

    lines = []
    listing = []

    # Registers compared in every cycle whose readers in the patched design
    # take the reference's register. Each cycle's comparison then rests on
    # the ones before it, which the base case and the induction both keep.
    common = sorted(set(ports["reference"]) & set(ports["patched"]))
    shared = set()
    for name in common:
        if name in INPUTS or ".u_macro." in name or name.endswith((".i", ".enable_latched")):
            continue
        form, _ = table.get(name, ("always", ""))
        cut = name + ".i"
        if form == "always" and all(cut in ports[design] for design in DESIGNS) \
                and ports["reference"][name][1] == ports["patched"][name][1]:
            shared.add(name)

    # Registers of the patched design that equal a value made of the
    # reference's registers, read in its place in the same way
    mapped = {}
    for name, (form, rest) in table.items():
        if form != "as":
            continue
        if name not in ports["patched"] or name + ".i" not in ports["patched"]:
            fail(f"{name} is no register of the patched design")

        def reference_name(found):
            if found.group(0) not in ports["reference"]:
                fail(f"{name}: the reference has no register {found.group(0)}")
            return signal("reference", found.group(0))
        mapped[name] = NAME.sub(reference_name, rest)

    # Wires and instances
    lines.append("// Ports of both designs")
    for design in DESIGNS:
        for name, (direction, width) in sorted(ports[design].items()):
            if name in INPUTS or name.endswith(".i"):
                continue
            if direction != "output" and ".u_macro." not in name:
                fail(f"{design} port {name} is an input that the miter does not drive")
            lines.append(f"logic [{width - 1}:0] {signal(design, name)};")
    lines.append("")

    for design in DESIGNS:
        lines.append(f"{design}_group {design} (")
        connections = []
        for name in sorted(ports[design]):
            if name in INPUTS:
                net = INPUTS[name]
            elif name.endswith(".i"):
                register = name[:-2]
                if ports[design].get(register, ("", 0))[0] != "output":
                    fail(f"{design} port {name} reads no register")
                if design == "patched" and register in mapped:
                    net = mapped[register]
                else:
                    net = signal("reference" if register in shared else design, register)
            else:
                net = signal(design, name)
            connections.append(f"    .\\{name} ({net})")
        lines.append(",\n".join(connections))
        lines.append(");")
        lines.append("")

    with open(args.designs, "w") as stream:
        stream.write("\n".join(lines))
    lines = []

    # Register comparisons
    lines.append("// Registers of both designs")
    lines.append("always @* begin")
    lines.append("    if (checking) begin")
    counts = {form: 0 for form in FORMS}
    for name in common:
        if name in INPUTS or ".u_macro." in name or name.endswith((".i", ".enable_latched")):
            continue
        reference = signal("reference", name)
        patched = signal("patched", name)
        width = ports["reference"][name][1]
        form, rest = table.get(name, ("always", ""))
        if form == "as":
            continue
        if form != "apart" and ports["patched"][name][1] != width:
            fail(f"{name} is {width} bits in the reference and {ports['patched'][name][1]} in the patched design")
        label = "equal_" + signal("", name).lstrip("_")
        counts[form] += 1
        if form == "always":
            lines.append(f"        {label}: assert ({reference} == {patched});")
            listing.append(f"{name:<40} {width:>4}  every cycle"
                           + (", the patched design reading the reference's" if name in shared else ""))
        elif form == "when":
            lines.append(f"        if ({rest}) {label}: assert ({reference} == {patched});")
            listing.append(f"{name:<40} {width:>4}  where {rest}")
        elif form == "stages":
            stage = int(rest)
            if width % stage:
                fail(f"{name} ({width} bits) is not made of stages of {stage} bits")
            for age in range(width // stage):
                bits = f"[{age * stage + stage - 1}:{age * stage}]"
                lines.append(f"        if (valid[{age}]) {label}_{age}: "
                             f"assert ({reference}{bits} == {patched}{bits});")
            listing.append(f"{name:<40} {width:>4}  stage k where the slot token of age k is valid")
        else:
            listing.append(f"{name:<40} {width:>4}  not as a whole: {rest}")
    for name, value in sorted(mapped.items()):
        label = "equal_" + signal("", name).lstrip("_")
        counts["as"] += 1
        lines.append(f"        {label}: assert ({signal('patched', name)} == {value});")
        listing.append(f"{name:<40} {ports['patched'][name][1]:>4}  every cycle, as {table[name][1]} "
                       "of the reference, which the patched design reads")
    lines.append("    end")
    lines.append("end")

    with open(args.registers, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for design in DESIGNS:
        for name in sorted(set(ports[design]) - set(common) - set(mapped)):
            if ".u_macro." in name or name.endswith((".i", ".enable_latched")):
                continue
            listing.append(f"{name:<40} {ports[design][name][1]:>4}  {design} design only")
    with open(args.listing, "w") as stream:
        stream.write("\n".join(listing) + "\n")
    print(f"lockstep: {counts['always']} registers compared in every cycle ({len(shared)} of them read from the "
          f"reference in the patched design), {counts['as']} as values of the reference, {counts['when']} where "
          f"their condition holds, {counts['stages']} by stage, {counts['apart']} apart")


if __name__ == "__main__":
    main()
