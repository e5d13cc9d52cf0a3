#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain table for the scan shift testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Chain 4g + c of the top is chain c of u_group<g>
PARTITIONS = 4
PARTITION_PORTS = 4

HEADER = re.compile(r"^input\s+output\s+clock\s+flops\s+first and last flop$")
CHAIN = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_report(path):
    """(input, output, clock, flops) of every chain in a chains report."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        fail(f"{path} has no header line")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        match = CHAIN.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        chains.append((int(match[1]), int(match[2]), match[3], int(match[4])))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Writes the chain table of a level for the scan shift testbench.")
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--chains", type=Path, required=True, help="chains report of the level")
    parser.add_argument("--partition-chains", type=Path, help="chains report of the partition, for the top")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    chains = [(arguments.level, first, last, clock, flops)
              for first, last, clock, flops in read_report(arguments.chains)]

    # Chains through the partitions
    if arguments.partition_chains:
        partition = read_report(arguments.partition_chains)
        if len(partition) != PARTITION_PORTS:
            fail(f"{arguments.partition_chains} lists {len(partition)} chains, not {PARTITION_PORTS}")
        for group in range(PARTITIONS):
            for first, last, clock, flops in partition:
                chains.append((f"u_group{group} chain {first}", PARTITION_PORTS * group + first,
                               PARTITION_PORTS * group + last, clock, flops))

    # Every port carries exactly one chain
    chains.sort(key=lambda chain: chain[1])
    inputs = sorted(chain[1] for chain in chains)
    outputs = sorted(chain[2] for chain in chains)
    if inputs != list(range(arguments.ports)):
        fail(f"chains start at scan_in {inputs}, not at each of 0 to {arguments.ports - 1} once")
    if outputs != list(range(arguments.ports)):
        fail(f"chains end at scan_out {outputs}, not at each of 0 to {arguments.ports - 1} once")
    if any(chain[4] < 1 for chain in chains):
        fail("a chain holds no flop")

    def array(values):
        return "'{" + ", ".join(values) + "}"

    count = len(chains)
    names = [f'"{name}"' for name, _, _, _, _ in chains]
    clocks = [f'"{clock}"' for _, _, _, clock, _ in chains]
    text = [
        "// " + "=" * 76,
        f"// {arguments.output.name} : scan chains, written by tb/scan/scan_chains.py",
        "// " + "=" * 76,
        "",
        f"localparam int    CHAIN_COUNT = {count};",
        f"localparam int    CHAIN_INPUT  [{count}] = {array(str(chain[1]) for chain in chains)};",
        f"localparam int    CHAIN_OUTPUT [{count}] = {array(str(chain[2]) for chain in chains)};",
        f"localparam int    CHAIN_LENGTH [{count}] = {array(str(chain[4]) for chain in chains)};",
        f"localparam string CHAIN_CLOCK  [{count}] = {array(clocks)};",
        f"localparam string CHAIN_NAME   [{count}] = {array(names)};",
        "",
    ]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text))


if __name__ == "__main__":
    main()
