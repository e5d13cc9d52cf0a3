#!/usr/bin/env python3
# ============================================================================
# break_chains.py : partition netlist with two broken scan chains
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)$")


def fail(message):
    sys.exit(f"break_chains: {message}")


def chain_ends(report):
    """First and last flop of each chain, by scan_in index, as netlist names."""
    ends = {}
    for line in report.read_text().splitlines()[1:]:
        match = CHAIN.match(line.strip())
        if match:
            first, last = (name.replace("\\[", "[").replace("\\]", "]") for name in match.group(4, 5))
            ends[int(match[1])] = (first, last, int(match[3]))
    return ends


def instance(text, name):
    """Span of a flop instance's connection list."""
    pattern = re.compile(r"sg13g2_sdfrbp_\d+ \\" + re.escape(name) + r" +\((.*?)\);", re.DOTALL)
    found = pattern.search(text)
    if not found:
        fail(f"no flop {name} in the netlist")
    return found.span(1)


def pin(connections, name):
    found = re.search(r"\." + name + r"\((.*?)\)(?=,|\s*$)", connections, re.DOTALL)
    if not found:
        fail(f"no pin {name} in '{connections}'")
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a partition netlist with two broken scan chains.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--cut", type=int, required=True, help="chain whose first flop shifts in 0")
    parser.add_argument("--skip", type=int, required=True, help="chain whose last flop is bypassed")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    ends = chain_ends(arguments.chains)
    for chain in (arguments.cut, arguments.skip):
        if chain not in ends:
            fail(f"{arguments.chains} has no chain {chain}")

    # Cut: the first flop's scan input is tied low
    start, end = instance(text, ends[arguments.cut][0])
    connections = text[start:end]
    scan_data = pin(connections, "SCD")
    connections = connections[:scan_data.start(1)] + "1'b0" + connections[scan_data.end(1):]
    text = text[:start] + connections + text[end:]

    # Skip: the last flop's output net is driven by its scan input, so the
    # chain is one flop shorter
    start, end = instance(text, ends[arguments.skip][1])
    connections = text[start:end]
    scan_data = pin(connections, "SCD")[1]
    output = pin(connections, "Q")
    connections = connections[:output.start(1)] + "scan_skip_open" + connections[output.end(1):]
    text = text[:start] + connections + text[end:]
    bypass = f" wire scan_skip_open;\n assign {output[1]} = {scan_data};\n"
    if text.count("endmodule") != 1:
        fail("the netlist must hold exactly one module")
    text = text.replace("endmodule", bypass + "endmodule")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"chain {arguments.cut} cut at its first flop, chain {arguments.skip} one flop short "
          f"({ends[arguments.skip][2] - 1} flops)")


if __name__ == "__main__":
    main()
