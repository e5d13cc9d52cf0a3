#!/usr/bin/env python3
# ============================================================================
# mutate_gate.py : netlist copy with one gate's function changed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"mutate_gate: {message}")


def main():
    parser = argparse.ArgumentParser(description="Swap the cell of one gate that feeds a flop's data pin.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--to", default="sg13g2_nor2_1")
    parser.add_argument("--flop", default="sg13g2_sdfrbp_")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"missing netlist {args.netlist}")
    text = args.netlist.read_text()

    # Data pins of the flops
    flop_data = set()
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith(args.flop):
            pins = dict(PIN.findall(match.group(3)))
            if "D" in pins:
                flop_data.add(pins["D"])
    if not flop_data:
        fail(f"no {args.flop}* flop in {args.netlist}")

    # First gate of the named cell whose output is a flop's data
    for match in INSTANCE.finditer(text):
        if match.group(1) != args.cell:
            continue
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y") in flop_data:
            break
    else:
        fail(f"no {args.cell} drives a flop's data pin")

    mutant = text[:match.start(1)] + args.to + text[match.end(1):]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(mutant)
    print(f"{match.group(2)}: {args.cell} -> {args.to}, output {pins['Y']}")


if __name__ == "__main__":
    main()
