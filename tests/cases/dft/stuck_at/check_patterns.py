# ============================================================================
# check_patterns.py : brute-force replay of the small case's patterns
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "..", "dft"))
import netlist  # noqa: E402


class Replay:
    """Two-valued replay of one capture frame per pattern, with at most one
    stuck pin, written apart from the generator's simulator."""

    def __init__(self, flat, chains):
        self.flat = flat
        self.chains = chains
        self.flops = [cell for cell in flat.cells if cell.kind == "flop"]
        self.comb = [cell for cell in flat.cells if cell.kind == "comb"]
        self.clock = {}
        for cell in self.flops:
            self.clock[cell.index] = netlist.clock_source(flat, cell.pins["CLK"])

    def pin(self, values, cell, pin, fault):
        if fault and fault[0] == cell.index and fault[1] == pin:
            return fault[2]
        return values[cell.pins[pin]]

    def evaluate(self, ports, state, fault):
        flat = self.flat
        values = {}
        for name, net in flat.ports.items():
            if flat.directions[name] == "input":
                values[net] = ports.get(name, 0)
        for cell in flat.cells:
            if cell.kind == "tie":
                for pin, tree in flat.libcells[cell.type].functions.items():
                    values[cell.pins[pin]] = tree[1]
            elif cell.kind == "flop" and cell.pins.get("Q") is not None:
                values[cell.pins["Q"]] = state.get(cell.index, 0)
        for cell in flat.cells:
            if fault and fault[0] == cell.index and cell.kind in ("tie", "flop") \
                    and fault[1] in flat.libcells[cell.type].outputs:
                values[cell.pins[fault[1]]] = fault[2]
        pending = list(self.comb)
        while pending:
            waiting = []
            for cell in pending:
                definition = flat.libcells[cell.type]
                if not all(cell.pins[pin] in values for pin in definition.inputs):
                    waiting.append(cell)
                    continue
                inputs = {pin: self.pin(values, cell, pin, fault) for pin in definition.inputs}
                output = definition.outputs[0]
                value = netlist.evaluate(definition.functions[output], inputs)
                if fault and fault[0] == cell.index and fault[1] == output:
                    value = fault[2]
                values[cell.pins[output]] = value
            if len(waiting) == len(pending):
                raise ValueError("combinational loop")
            pending = waiting
        return values

    def held(self):
        ports = {}
        for name in self.flat.ports:
            if name == "test_mode" or name.startswith("rst_"):
                ports[name] = 1
        return ports

    def clear(self, ports, state, fault):
        while True:
            values = self.evaluate(ports, state, fault)
            following = dict(state)
            for cell in self.flops:
                if self.pin(values, cell, "RESET_B", fault) == 0:
                    following[cell.index] = 0
            if following == state:
                return state
            state = following

    def run(self, load, events, fault=None):
        state = dict(load)
        for event in events:
            ports = self.held()
            if event.startswith("reset:"):
                port = event.split(":", 1)[1]
                ports[port] = 0
                state = self.clear(ports, state, fault)
                ports[port] = 1
                state = self.clear(ports, state, fault)
                continue
            values = self.evaluate(ports, state, fault)
            following = {}
            for cell in self.flops:
                port, gates = self.clock[cell.index]
                enabled = port == event
                for gate_index in gates:
                    gate = self.flat.cells[gate_index]
                    enabled = enabled and (self.pin(values, gate, "GATE", fault) or self.pin(values, gate, "SCE", fault))
                value = state.get(cell.index, 0)
                if enabled:
                    select = self.pin(values, cell, "SCE", fault)
                    value = self.pin(values, cell, "SCD" if select else "D", fault)
                if self.pin(values, cell, "RESET_B", fault) == 0:
                    value = 0
                following[cell.index] = value
            state = following
        return state


def read_patterns(path):
    patterns = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pattern":
                current = {"number": int(words[1]), "kind": words[2], "load": {}, "unload": {}, "events": []}
                patterns.append(current)
            elif words[0] == "load":
                current["load"][int(words[1])] = words[2]
            elif words[0] == "unload":
                current["unload"][int(words[1])] = words[2]
            elif words[0] == "capture":
                current["events"] = words[1:]
            elif words[0] not in ("end", "chains"):
                raise ValueError("cannot read %r" % line)
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="folder of the generator's outputs")
    args = parser.parse_args()
    flat = netlist.load(args.netlist)
    chains = netlist.trace_chains(flat, count=len([name for name in flat.ports if name.startswith("scan_in[")]))
    replay = Replay(flat, chains)
    patterns = read_patterns(os.path.join(args.run, "stuck.pat"))
    failures = 0

    def loaded(pattern):
        state = {}
        for chain in chains:
            bits = pattern["load"][chain["number"]]
            for position, (flop, _) in enumerate(chain["cells"]):
                state[flop] = int(bits[position])
        return state

    def differs(pattern, state):
        for chain in chains:
            expected = pattern["unload"][chain["number"]]
            for position, (flop, _) in enumerate(chain["cells"]):
                if expected[position] != "X" and int(expected[position]) != state[flop]:
                    return True
        return False

    # Good machine against every expected unload
    for pattern in patterns:
        if differs(pattern, replay.run(loaded(pattern), pattern["events"])):
            print("pattern %d: expected unload differs from the replay" % pattern["number"])
            failures += 1

    # Detection and redundancy calls
    checked = 0
    with open(os.path.join(args.run, "faults.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            cell_name, pin = words[0].rsplit("/", 1)
            fault = (flat.cell_index[cell_name], pin, int(words[1][2]))
            if words[2] == "detected":
                pattern = patterns[int(words[4])]
                checked += 1
                if not differs(pattern, replay.run(loaded(pattern), pattern["events"], fault)):
                    print("%s %s: pattern %s does not detect it" % (words[0], words[1], words[4]))
                    failures += 1
            elif words[2] == "redundant":
                checked += 1
                for pattern in patterns:
                    if pattern["kind"] != "chain" and differs(pattern, replay.run(loaded(pattern), pattern["events"], fault)):
                        print("%s %s: called redundant, pattern %d detects it" % (words[0], words[1], pattern["number"]))
                        failures += 1
    print("%d patterns replayed, %d detection and redundancy calls checked, %d failures"
          % (len(patterns), checked, failures))
    if failures or not checked:
        print("check_patterns: FAIL")
        sys.exit(1)
    print("check_patterns: PASS")


if __name__ == "__main__":
    main()
