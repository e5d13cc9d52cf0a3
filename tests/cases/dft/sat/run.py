#!/usr/bin/env python3
# ============================================================================
# run.py : frame solver cases and block sample check
# ============================================================================

import argparse
import collections
import os
import random
import statistics
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "dft"))

import netlist  # noqa: E402

try:
    import sat  # noqa: E402
except ImportError as problem:
    print("FAIL the frame solver cannot be imported (%s)" % problem)
    print("sat: 0 passed, 1 failed")
    sys.exit(1)

CLOCKS = ("clk_core", "clk_host", "clk_apb")
RESETS = ("rst_core_n", "rst_host_n", "rst_apb_n")
OBSERVED_MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
FLAGS = ("free_functional", "free_protocol", "macro_open")


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reference evaluator of the capture frame
# ----------------------------------------------------------------------------
def held_value(name):
    base = name.split("[")[0]
    if base in RESETS or base == "test_mode":
        return 1
    return 0


def freed_port(name, options):
    base = name.split("[")[0]
    if base in CLOCKS or base in ("scan_in", "scan_out"):
        return False
    if base in RESETS or base in ("scan_en", "test_mode"):
        return options["free_protocol"]
    return options["free_functional"]


class Frame:
    """Two-valued capture frame over bit vectors, one lane a bit."""

    def __init__(self, flat, options):
        self.flat = flat
        self.options = options
        libcells = flat.libcells
        chain_count = sum(1 for name in flat.ports if name.startswith("scan_in["))
        self.chain_flops = sorted(index for chain in netlist.trace_chains(flat, chain_count)
                                  for index, _ in chain["cells"])
        on_chain = set(self.chain_flops)
        clock = options["clock"]
        pulsed = set(CLOCKS) if clock == "all" else {clock}
        self.on_chain = on_chain
        self.flop_gates = {}
        self.gate_flops = collections.defaultdict(list)
        self.pulsed = {}
        self.clear_trees = {}
        for index in self.chain_flops:
            port, gates = netlist.clock_source(flat, flat.cells[index].pins["CLK"])
            self.pulsed[index] = port in pulsed
            self.flop_gates[index] = gates
            for gate in gates:
                self.gate_flops[gate].append(index)

        # clock network
        self.clock_nets = set()
        stack = [flat.ports[name] for name in CLOCKS if name in flat.ports]
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for cell_index, pin, _ in flat.loads[net]:
                if cell_index == "port":
                    continue
                cell = flat.cells[cell_index]
                if cell.kind == "gate" and pin == "CLK":
                    stack.append(cell.pins["GCLK"])
                elif cell.kind == "comb" and netlist._is_buffer(libcells, cell) is not None:
                    stack.append(cell.pins[libcells[cell.type].outputs[0]])

        # controllable and unknown sources
        self.ports = sorted(name for name, direction in flat.directions.items()
                            if direction == "input" and freed_port(name, options))
        self.unknown_nets = []
        self.state_net = {}
        self.off_chain = []
        for net in range(len(flat.nets)):
            driver = flat.driver[net]
            if driver is None:
                if net not in flat.constants and flat.loads[net]:
                    self.unknown_nets.append(net)
                continue
            if driver[0] == "port":
                continue
            cell = flat.cells[driver[0]]
            if cell.kind == "macro" and flat.loads[net]:
                self.unknown_nets.append(net)
            if cell.kind == "flop" and flat.loads[net]:
                self.state_net[net] = (cell.index, driver[1] == "Q_N")
                if cell.index not in on_chain and cell.index not in self.off_chain:
                    self.off_chain.append(cell.index)

        # topological order of logic cells
        logic = [cell.index for cell in flat.cells if cell.kind in ("comb", "tie")]
        waiting = {}
        users = collections.defaultdict(list)
        for index in logic:
            cell = flat.cells[index]
            count = 0
            for pin in libcells[cell.type].inputs:
                net = cell.pins.get(pin)
                driver = flat.driver[net] if net is not None else None
                if driver and driver[0] != "port" and flat.cells[driver[0]].kind in ("comb", "tie"):
                    users[driver[0]].append(index)
                    count += 1
            waiting[index] = count
        ready = sorted(index for index in logic if waiting[index] == 0)
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(logic):
            raise CaseError("combinational loop")
        self.rank = {index: position for position, index in enumerate(self.order)}

        # observation points other than flops
        self.observed_nets = []
        if options["free_functional"]:
            for name, direction in flat.directions.items():
                if direction == "output" and not name.startswith("scan_out"):
                    self.observed_nets.append(flat.ports[name])
        if options["macro_open"]:
            for cell in flat.cells:
                if cell.kind == "macro":
                    for pin, nets in cell.pins.items():
                        if pin in OBSERVED_MACRO_PINS:
                            self.observed_nets.extend(net for net in (nets if isinstance(nets, list) else [nets])
                                                      if net is not None)

    def unknowns(self):
        return [("net", net) for net in self.unknown_nets] + [("off", index) for index in self.off_chain]

    def controllable(self):
        return [("flop", index) for index in self.chain_flops] + [("port", name) for name in self.ports]

    def evaluate(self, assignment, mask, fault=None, good=None):
        """Net values and observation values; with a fault, only the fault's
        cone and the observation points that it reaches are evaluated on top
        of the good values."""
        flat = self.flat
        libcells = flat.libcells
        stuck_cell = stuck_pin = stem_net = None
        stuck_value = 0
        if fault:
            stuck_cell, stuck_pin, _, value = fault
            stuck_value = mask if value else 0
            if stuck_pin in libcells[flat.cells[stuck_cell].type].outputs:
                stem_net = flat.cells[stuck_cell].pins.get(stuck_pin)

        if good is None:
            values = {}
            for name, net in flat.ports.items():
                if flat.directions[name] == "input":
                    values[net] = assignment[("port", name)] if ("port", name) in assignment \
                        else (mask if held_value(name) else 0)
            for net, constant in flat.constants.items():
                values[net] = mask if constant else 0
            for net in self.unknown_nets:
                values[net] = assignment[("net", net)]
            for net, (index, inverted) in self.state_net.items():
                state = assignment[("flop", index) if index in self.on_chain else ("off", index)]
                values[net] = (mask ^ state) if inverted else state
            for cell in flat.cells:
                if cell.kind == "gate":
                    values[cell.pins["GCLK"]] = 0
            cells = self.order
            flops = self.chain_flops
        else:
            values = dict(good)
            cells, flops = self._cone(stem_net, stuck_cell)

        def read(net):
            return values.get(net, 0) if net is not None else 0

        if stem_net is not None:
            values[stem_net] = stuck_value
        for index in cells:
            cell = flat.cells[index]
            definition = libcells[cell.type]
            pins = {pin: read(cell.pins.get(pin)) for pin in definition.inputs}
            if index == stuck_cell and stuck_pin in pins:
                pins[stuck_pin] = stuck_value
            for out in definition.outputs:
                net = cell.pins.get(out)
                if net is None or net == stem_net:
                    continue
                values[net] = netlist.evaluate(definition.functions[out], pins, mask)

        observations = {}
        for index in flops:
            cell = flat.cells[index]
            definition = libcells[cell.type]
            pins = {pin: read(cell.pins.get(pin)) for pin in definition.inputs if pin != "CLK"}
            if index == stuck_cell and stuck_pin in pins:
                pins[stuck_pin] = stuck_value
            state = assignment[("flop", index)]
            clear = netlist.evaluate(self._clear(definition), pins, mask)
            following = state
            if self.pulsed[index]:
                enable = mask
                for gate in self.flop_gates[index]:
                    gate_cell = flat.cells[gate]
                    gate_pins = {pin: read(gate_cell.pins.get(pin)) for pin in ("GATE", "SCE")}
                    if gate == stuck_cell and stuck_pin in gate_pins:
                        gate_pins[stuck_pin] = stuck_value
                    enable &= gate_pins["GATE"] | gate_pins["SCE"]
                capture = netlist.evaluate(definition.flop["next_state"], pins, mask)
                following = (enable & capture) | (~enable & mask & state)
            observations[("flop", index)] = following & ~clear & mask
        for net in self.observed_nets:
            observations[("net", net)] = read(net)
        return values, observations

    def _clear(self, definition):
        if definition.name not in self.clear_trees:
            self.clear_trees[definition.name] = netlist.parse_function(definition.flop["clear"])
        return self.clear_trees[definition.name]

    def _cone(self, stem_net, stuck_cell):
        """Logic cells in the fault's cone in evaluation order, and the chain
        flops whose next state can change."""
        flat = self.flat
        cell = flat.cells[stuck_cell]
        flops = set()
        gates = set()
        cells = set()
        start = []
        if stem_net is not None:
            start.append(stem_net)
        elif cell.kind in ("comb", "tie"):
            cells.add(stuck_cell)
            start.extend(cell.pins.get(out) for out in flat.libcells[cell.type].outputs)
        elif cell.kind == "flop":
            flops.add(stuck_cell)
        elif cell.kind == "gate":
            gates.add(stuck_cell)
        stack = [net for net in start if net is not None]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin, _ in flat.loads[net]:
                if index == "port":
                    continue
                kind = flat.cells[index].kind
                if kind == "flop":
                    flops.add(index)
                elif kind == "gate":
                    gates.add(index)
                elif index in self.rank and index not in cells:
                    cells.add(index)
                    load = flat.cells[index]
                    stack.extend(load.pins.get(out) for out in flat.libcells[load.type].outputs
                                 if load.pins.get(out) is not None)
        for index in self.chain_flops_of(gates):
            flops.add(index)
        return sorted(cells, key=self.rank.get), sorted(flops & self.on_chain)

    def chain_flops_of(self, gates):
        found = []
        for gate in sorted(gates):
            found.extend(self.gate_flops.get(gate, []))
        return found

    def detection(self, assignment, mask, fault, good=None):
        if good is None:
            good = self.evaluate(assignment, mask)
        _, faulty_observations = self.evaluate(assignment, mask, fault, good[0])
        detected = 0
        for key, value in faulty_observations.items():
            detected |= value ^ good[1][key]
        return detected


def counting_vectors(count):
    """Vector of each of count variables over all 2**count lanes."""
    lanes = 1 << count
    everything = (1 << lanes) - 1
    vectors = []
    for bit in range(count):
        block = 1 << bit
        unit = ((1 << block) - 1) << block
        period = (1 << (2 * block)) - 1
        vectors.append(unit * (everything // period))
    return lanes, vectors


def cube_lanes(frame, vectors, cube, mask):
    lanes = mask
    position = {item: slot for slot, (_, item) in enumerate(frame.controllable())}
    for item, value in cube.items():
        if item not in position:
            raise CaseError("cube names %r, which is neither a chain flop nor a freed port" % (item,))
        vector = vectors[position[item]]
        lanes &= vector if value else ~vector & mask
    return lanes


# ----------------------------------------------------------------------------
# Small cases
# ----------------------------------------------------------------------------
_LIBERTY = []


def liberty():
    if not _LIBERTY:
        _LIBERTY.append(netlist.read_liberty([netlist.CELL_LIBERTY] + netlist.MACRO_LIBERTY))
    return _LIBERTY[0]


def parse_options(token):
    options = {"clock": "clk_core", "unknown": None}
    options.update({flag: False for flag in FLAGS})
    if token != "-":
        for item in token.split(","):
            if item in FLAGS:
                options[item] = True
            elif item.startswith("clock="):
                options["clock"] = item.split("=", 1)[1]
            elif item.startswith("unknown="):
                options["unknown"] = item.split("=", 1)[1]
            else:
                raise CaseError("unknown option %s" % item)
    return options


def all_faults(flat):
    faults = []
    for cell in flat.cells:
        if cell.kind not in ("comb", "tie", "flop", "gate"):
            continue
        definition = flat.libcells[cell.type]
        for pin in definition.inputs + definition.outputs:
            if pin in cell.pins:
                faults.append((cell.index, pin, 0, 0))
                faults.append((cell.index, pin, 0, 1))
    return faults


def fault_name(flat, fault):
    return "%s/%s sa%d" % (flat.cells[fault[0]].name, fault[1], fault[3])


def parse_fault(flat, cell_pin, polarity):
    cell_name, pin = cell_pin.rsplit("/", 1)
    if cell_name not in flat.cell_index or polarity not in ("sa0", "sa1"):
        raise CaseError("no fault %s %s" % (cell_pin, polarity))
    return flat.cell_index[cell_name], pin, 0, int(polarity[2])


class Case:
    def __init__(self, directory):
        self.directory = directory
        self.name = os.path.basename(os.path.normpath(directory))
        self.flat = None
        self.contexts = {}
        self.log = []

    def context(self, token):
        if token not in self.contexts:
            options = parse_options(token)
            solver = sat.FrameSolver(self.flat, clock=options["clock"],
                                     free_functional=options["free_functional"],
                                     free_protocol=options["free_protocol"],
                                     macro_open=options["macro_open"], unknown=options["unknown"])
            frame = Frame(self.flat, options)
            sources = frame.controllable()
            unknowns = frame.unknowns()
            if len(sources) + len(unknowns) > 22:
                raise CaseError("%d sources are too many for an exhaustive check" % (len(sources) + len(unknowns)))
            lanes, vectors = counting_vectors(len(sources) + len(unknowns))
            assignment = dict(zip(sources + unknowns, vectors))
            mask = (1 << lanes) - 1
            good = frame.evaluate(assignment, mask)
            self.contexts[token] = (options, solver, frame, assignment, vectors, mask, good, len(sources))
        return self.contexts[token]

    def truth(self, token, fault):
        """Exhaustive answer and the detection vector."""
        options, solver, frame, assignment, vectors, mask, good, controlled = self.context(token)
        site = self.flat.cells[fault[0]].pins.get(fault[1])
        if site in frame.clock_nets or fault[1] == "CLK":
            return False, 0
        detected = frame.detection(assignment, mask, fault, good)
        low = (1 << (1 << controlled)) - 1
        blocks = 1 << (len(vectors) - controlled)
        if solver.unknown == "x":
            every = low
            for block in range(blocks):
                every &= detected >> (block << controlled)
            return bool(every & low), detected
        return detected != 0, detected

    def check_cube(self, token, fault, cube, unknown_used):
        options, solver, frame, assignment, vectors, mask, good, controlled = self.context(token)
        detected = frame.detection(assignment, mask, fault, good)
        lanes = cube_lanes(frame, vectors, cube, mask)
        if not lanes:
            raise CaseError("cube %r of %s loads nothing" % (cube, fault_name(self.flat, fault)))
        if unknown_used:
            low = (1 << (1 << controlled)) - 1
            some = 0
            for block in range(1 << (len(vectors) - controlled)):
                some |= detected >> (block << controlled)
            return (lanes & low & ~some) == 0
        return (lanes & ~detected) == 0

    def run(self):
        path = os.path.join(self.directory, "expect.txt")
        if not os.path.exists(path):
            raise CaseError("%s has no expect.txt" % self.directory)
        checks = 0
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        for words in lines:
            keyword = words[0]
            if keyword == "netlist":
                source = os.path.join(self.directory, words[1])
                self.flat = netlist.flatten(source, source, liberty(), top=words[2])
                continue
            if self.flat is None:
                raise CaseError("netlist must come first")
            if keyword == "sweep":
                self.sweep(words[1], dict(item.split("=") for item in words[2:]))
            elif keyword == "expect":
                fault = parse_fault(self.flat, words[2], words[3])
                self.expect(words[1], fault, words[4])
            elif keyword == "cube":
                fault = parse_fault(self.flat, words[2], words[3])
                cube = {}
                for item in words[4:]:
                    name, value = item.split("=")
                    cube[self.flat.cell_index.get(name, name)] = int(value)
                if not self.check_cube(words[1], fault, cube, False):
                    raise CaseError("cube %s does not detect %s" % (" ".join(words[4:]), " ".join(words[2:4])))
                self.log.append("cube %s detects %s" % (" ".join(words[4:]), " ".join(words[2:4])))
            elif keyword == "justify":
                self.justify(words[1], words[2], words[3:])
            else:
                raise CaseError("unknown line %s" % " ".join(words))
            checks += 1
        if not checks:
            raise CaseError("no checks")

    def answer(self, token, fault):
        solver = self.context(token)[1]
        result = solver.test(fault, conflict_limit=100000)
        if result[0] == "aborted":
            raise CaseError("%s aborted under %s" % (fault_name(self.flat, fault), token))
        expected, _ = self.truth(token, fault)
        if (result[0] == "test") != expected:
            raise CaseError("%s: solver says %s, exhaustive check says %s under %s"
                            % (fault_name(self.flat, fault), result[0],
                               "test" if expected else "untestable", token))
        if result[0] == "test" and not self.check_cube(token, fault, result[1], solver.unknown_used):
            raise CaseError("cube %r does not detect %s under %s" % (result[1], fault_name(self.flat, fault), token))
        return result

    def sweep(self, token, counts):
        tally = collections.Counter()
        for fault in all_faults(self.flat):
            tally[self.answer(token, fault)[0]] += 1
        for name, value in counts.items():
            if tally[name] != int(value):
                raise CaseError("sweep %s: %d %s, expected %s" % (token, tally[name], name, value))
        self.log.append("sweep %s: %d test, %d untestable, every answer matches the exhaustive check"
                        % (token, tally["test"], tally["untestable"]))

    def expect(self, token, fault, wanted):
        result = self.answer(token, fault)
        if result[0] != wanted:
            raise CaseError("%s under %s: %s, expected %s" % (fault_name(self.flat, fault), token, result[0], wanted))
        self.log.append("%s under %s: %s" % (fault_name(self.flat, fault), token, result[0]))

    def justify(self, token, wanted, items):
        options, solver, frame, assignment, vectors, mask, good, controlled = self.context(token)
        values = {}
        for item in items:
            name, value = item.split("=")
            if name not in self.flat.net_index:
                raise CaseError("no net %s" % name)
            values[self.flat.net_index[name]] = int(value)
        cube = solver.justify(values, conflict_limit=100000)
        if (cube is not None) != (wanted == "test"):
            raise CaseError("justify %s: %s, expected %s" % (" ".join(items), solver.status, wanted))
        if cube is not None:
            lanes = cube_lanes(frame, vectors, cube, mask)
            met = mask
            for net, value in values.items():
                met &= good[0][net] if value else ~good[0][net] & mask
            if solver.unknown_used:
                low = (1 << (1 << controlled)) - 1
                some = 0
                for block in range(1 << (len(vectors) - controlled)):
                    some |= met >> (block << controlled)
                met = some & low
                lanes &= low
            if lanes & ~met:
                raise CaseError("justify cube %r does not set %s" % (cube, " ".join(items)))
        self.log.append("justify %s: %s" % (" ".join(items), solver.status))


def run_cases(paths):
    passed = failed = 0
    for path in paths:
        case = Case(path)
        bad = case.name.startswith("bad_")
        try:
            case.run()
            error = None
        except (CaseError, ValueError, KeyError, RuntimeError) as problem:
            error = str(problem)
        for line in case.log:
            print("  %s: %s" % (case.name, line))
        if bad and len(paths) > 1:
            if error:
                print("PASS %s fails as it must: %s" % (case.name, error))
                passed += 1
            else:
                print("FAIL %s passed, but its input is bad" % case.name)
                failed += 1
        elif error:
            print("FAIL %s: %s" % (case.name, error))
            failed += 1
        else:
            print("PASS %s" % case.name)
            passed += 1
    print("sat: %d passed, %d failed" % (passed, failed))
    return failed == 0 and passed > 0


# ----------------------------------------------------------------------------
# Sample of the routed block
# ----------------------------------------------------------------------------
def frame_options(clock, flags):
    options = {"clock": clock, "free_functional": False, "free_protocol": False, "macro_open": False}
    options.update(flags)
    return options


def check_cubes(frame, tests, fills, generator, require=None):
    """Faults whose cube misses under random fill (other loaded bits and
    macro outputs random), or whose cube leaves a required net off."""
    if not tests:
        return []
    lanes = len(tests) * fills
    mask = (1 << lanes) - 1
    assignment = {}
    for key in frame.controllable() + frame.unknowns():
        assignment[key] = generator.getrandbits(lanes)
    keys = {key[1]: key for key in frame.controllable()}
    for number, (fault, cube) in enumerate(tests):
        lane_mask = ((1 << fills) - 1) << (number * fills)
        for item, value in cube.items():
            key = keys[item]
            assignment[key] = (assignment[key] | lane_mask) if value else (assignment[key] & ~lane_mask)
    good = frame.evaluate(assignment, mask)
    met = mask
    for net, value in (require or {}).items():
        met &= good[0][net] if value else ~good[0][net] & mask
    bad = []
    for number, (fault, cube) in enumerate(tests):
        lane_mask = ((1 << fills) - 1) << (number * fills)
        detected = frame.detection(assignment, mask, fault, good) if fault else mask
        if detected & met & lane_mask != lane_mask:
            bad.append(fault_name(frame.flat, fault) if fault else "justify")
    return bad


def timing(times):
    ordered = sorted(times)
    if not ordered:
        return "no calls"
    return "%.1f ms a call (median %.1f, 99th %.0f, worst %.0f)" % (
        1000 * sum(ordered) / len(ordered), 1000 * statistics.median(ordered),
        1000 * ordered[int(0.99 * (len(ordered) - 1))], 1000 * ordered[-1])


def run_sample(flat, solver, sample, limit):
    times = []
    results = []
    for fault in sample:
        started = time.time()
        result = solver.test(fault, conflict_limit=limit)
        times.append(time.time() - started)
        results.append((fault, result, solver.unknown_used))
    return results, times


def report_cubes(frame, results, arguments, generator, require=None):
    tests = [(fault, result[1]) for fault, result, used in results if result[0] == "test" and not used]
    conditional = sum(1 for _, result, used in results if result[0] == "test" and used)
    started = time.time()
    bad = check_cubes(frame, tests, arguments.fills, generator, require)
    print("  %d cubes checked with %d random fills each in %.1f s: %d fail%s"
          % (len(tests), arguments.fills, time.time() - started, len(bad),
             "" if not conditional else ", %d rest on a free macro output and are not checked" % conditional))
    for name in bad[:10]:
        print("  cube fails: %s" % name)
    return len(bad)


def run_block(arguments):
    top = arguments.top
    partition = arguments.partition
    for path in (top, partition):
        if not os.path.exists(path):
            print("FAIL missing netlist %s" % path)
            print("sat block: 0 passed, 1 failed")
            return False
    started = time.time()
    flat = netlist.load(top, partition, cache=arguments.cache)
    print("netlists loaded in %.1f s: %d cells, %d nets" % (time.time() - started, len(flat.cells), len(flat.nets)))
    faults = all_faults(flat)
    generator = random.Random(arguments.seed)
    failures = 0
    freedoms = {"free_functional": True, "free_protocol": True, "macro_open": True}
    solvers = {}
    frames = {}
    for clock in CLOCKS:
        started = time.time()
        solvers[clock] = sat.FrameSolver(flat, clock=clock)
        print("%s solver set up in %.2f s" % (clock, time.time() - started))
        frames[clock] = Frame(flat, frame_options(clock, {}))
    solvers["all"] = sat.FrameSolver(flat, clock="all", **freedoms)
    frames["all"] = Frame(flat, frame_options("all", freedoms))

    # uniform sample
    print("uniform sample of %d faults out of %d, conflict limit %d:" % (arguments.faults, len(faults), arguments.limit))
    sample = generator.sample(faults, arguments.faults)
    for clock in CLOCKS + ("all",):
        results, times = run_sample(flat, solvers[clock], sample, arguments.limit)
        tally = collections.Counter(result[0] for _, result, _ in results)
        label = clock if clock != "all" else "every clock, every port free, macros open"
        print("%s: %s, %d test, %d untestable, %d aborted"
              % (label, timing(times), tally["test"], tally["untestable"], tally["aborted"]))
        failures += report_cubes(frames[clock], results, arguments, generator)

    # faults left by random fill, through the domains and the redundancy proof
    sample = generator.sample(faults, arguments.remainder)
    frame = frames["clk_core"]
    lanes = arguments.patterns
    mask = (1 << lanes) - 1
    assignment = {key: generator.getrandbits(lanes)
                  for key in frame.controllable() + frame.unknowns()}
    started = time.time()
    good = frame.evaluate(assignment, mask)
    remaining = [fault for fault in sample if not frame.detection(assignment, mask, fault, good)]
    print("random fill: %d clk_core patterns leave %d of %d sampled faults (%.1f s)"
          % (lanes, len(remaining), len(sample), time.time() - started))
    classes = collections.Counter()
    calls = []
    for clock in CLOCKS + ("all",):
        results, times = run_sample(flat, solvers[clock], remaining, arguments.limit)
        calls.extend(times)
        failures += report_cubes(frames[clock], results, arguments, generator)
        left = []
        for fault, result, _ in results:
            if result[0] == "untestable":
                left.append(fault)
            elif clock == "all":
                classes["testable only with ports free" if result[0] == "test" else "aborted in the proof"] += 1
            else:
                classes["test on " + clock if result[0] == "test" else "aborted on " + clock] += 1
        print("  %s: %d faults, %s" % (clock, len(remaining), timing(times)))
        remaining = left
    classes["untestable with every port free"] = len(remaining)
    for name in sorted(classes):
        print("  %-36s %6d" % (name, classes[name]))
    print("  every call: %s, %.1f s in all" % (timing(calls), sum(calls)))

    # memory enables at 0
    enables = {}
    for cell in flat.cells:
        if cell.kind == "macro":
            enables[cell.pins["A_MEN"]] = 0
    solver = solvers["clk_core"]
    cube = solver.justify(enables, conflict_limit=arguments.limit)
    if cube is None:
        print("FAIL the %d memory enables cannot be loaded at 0: %s" % (len(enables), solver.status))
        failures += 1
    else:
        bad = check_cubes(frames["clk_core"], [(None, cube)], arguments.fills, generator, enables)
        print("memory enables: %d nets at 0 with %d care bits, %d fail" % (len(enables), len(cube), len(bad)))
        failures += len(bad)
    held = sat.FrameSolver(flat, clock="clk_core", require=enables)
    results, times = run_sample(flat, held, generator.sample(faults, arguments.faults // 4), arguments.limit)
    tally = collections.Counter(result[0] for _, result, _ in results)
    print("clk_core with the memory enables held at 0: %s, %d test, %d untestable, %d aborted"
          % (timing(times), tally["test"], tally["untestable"], tally["aborted"]))
    failures += report_cubes(frames["clk_core"], results, arguments, generator, enables)

    print("sat block: %d passed, %d failed" % (1 if not failures else 0, 1 if failures else 0))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="frame solver cases")
    parser.add_argument("cases", nargs="*", help="case folders (default: every folder here)")
    parser.add_argument("--block", action="store_true", help="check a fault sample of the routed block")
    build = os.path.join(ROOT, "build")
    parser.add_argument("--top", default=os.environ.get(
        "DFT_TOP_NETLIST", os.path.join(build, "recovery", "fayette_core", "final", "13_final.v")))
    parser.add_argument("--partition", default=os.environ.get(
        "DFT_PARTITION_NETLIST", os.path.join(build, "recovery", "beacon_group", "final", "14_final.v")))
    parser.add_argument("--cache", default=os.path.join(build, "dft", "sat", "flat.pkl"))
    parser.add_argument("--faults", type=int, default=1000)
    parser.add_argument("--remainder", type=int, default=4000)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--fills", type=int, default=8)
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.block:
        return 0 if run_block(arguments) else 1
    paths = arguments.cases or sorted(os.path.join(HERE, name) for name in os.listdir(HERE)
                                      if os.path.isdir(os.path.join(HERE, name)) and not name.startswith("__"))
    return 0 if run_cases(paths) else 1


if __name__ == "__main__":
    sys.exit(main())
