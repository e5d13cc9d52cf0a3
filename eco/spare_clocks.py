#!/usr/bin/env python3
# ============================================================================
# spare_clocks.py : flops that share a leaf clock net with a spare flop
# ============================================================================

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, nargs=3, metavar=("LEVEL", "DEF", "SPARES"),
                    help="level, its routed DEF and its list of spare cells")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

def fail(message):
    print(f"SPARE CLOCKS FAIL {message}")
    sys.exit(1)


NET_START = re.compile(r"^\s*-\s+(\S+)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

rows = []
for level, def_path, spares_path in arguments.level:
    with open(spares_path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    leaf_nets = {row["clock_net"] for row in csv.DictReader(lines) if row["clock_net"]}
    if not leaf_nets:
        fail(f"{spares_path} names no leaf clock net")

    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_path} has no NETS section")
    found = set()
    for block in text[start:end].split(";"):
        name = NET_START.search(block)
        if not name or name.group(1).replace("\\", "") not in leaf_nets:
            continue
        found.add(name.group(1).replace("\\", ""))
        for inst, pin in PIN.findall(block):
            inst = inst.replace("\\", "")
            if pin == "CLK" and not inst.startswith("spare_"):
                rows.append(f"{level} {inst}")
    missing = leaf_nets - found
    if missing:
        fail(f"{def_path} lacks the leaf nets {', '.join(sorted(missing))}")

with open(arguments.output, "w") as stream:
    stream.write("# flops on a leaf clock net that took a spare flop\n")
    stream.write("\n".join(rows) + "\n")
print(f"spare clocks: {len(rows)} flops")
