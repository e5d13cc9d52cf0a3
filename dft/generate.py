# ============================================================================
# generate.py : stuck-at pattern generation for the routed block
# ============================================================================

import argparse
import hashlib
import inspect
import multiprocessing
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coverage  # noqa: E402
import faults as fault_list  # noqa: E402
import netlist  # noqa: E402
import simulate  # noqa: E402

GENERATOR = "dft/generate.py"
BLOCK = 64
CLOCK_PERIOD_NS = 40.0
TARGET = 98.0

# Worker state, filled before the workers fork
CONTEXT = {}


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
class Log:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.start = time.time()
        self.step_start = self.start
        self.steps = []

    def say(self, text):
        line = "[%7.1f s] %s" % (time.time() - self.start, text)
        print(line, flush=True)
        self.handle.write(line + "\n")
        self.handle.flush()

    def step(self, name):
        now = time.time()
        self.steps.append((name, now - self.step_start))
        self.say("step %-34s %8.1f s" % (name, now - self.step_start))
        self.step_start = now


# ----------------------------------------------------------------------------
# Workers
# ----------------------------------------------------------------------------
def _serve(connection):
    solvers = {}
    frames = {}
    while True:
        message = connection.recv()
        if message is None:
            return
        name, payloads = message
        try:
            results = [TASKS[name](payload, solvers, frames) for payload in payloads]
            connection.send(("ok", results))
        except Exception:
            connection.send(("error", traceback.format_exc()))


class Workers:
    """A fixed number of forked processes. Item i of a call always runs on
    worker i modulo the count, in list order, so that every worker sees the
    same sequence of calls in every run."""

    def __init__(self, count):
        context = multiprocessing.get_context("fork")
        self.connections = []
        self.processes = []
        for _ in range(count):
            parent, child = context.Pipe()
            process = context.Process(target=_serve, args=(child,), daemon=True)
            process.start()
            self.connections.append(parent)
            self.processes.append(process)

    def run(self, name, payloads):
        count = len(self.connections)
        for worker in range(count):
            self.connections[worker].send((name, payloads[worker::count]))
        results = [None] * len(payloads)
        failure = None
        for worker in range(count):
            status, values = self.connections[worker].recv()
            if status != "ok":
                failure = failure or values
                continue
            for offset, value in enumerate(values):
                results[worker + offset * count] = value
        if failure:
            raise RuntimeError("worker failed:\n" + failure)
        return results

    def spread(self, items):
        """items split into one interleaved list per worker."""
        count = len(self.connections)
        return [items[worker::count] for worker in range(count)]

    def close(self):
        for connection in self.connections:
            connection.send(None)
        for process in self.processes:
            process.join()


def _frame(block, frames):
    key = block["key"]
    if key not in frames:
        frames.clear()
        model = CONTEXT["model"]
        states = dict(zip(model.chain_flops, block["states"]))
        mask = (1 << block["width"]) - 1
        if block["kind"] == "reset":
            frames[key] = simulate.ResetFrame(model, states, block["asserted"], mask)
        else:
            frames[key] = simulate.Frame(model, states, block["domains"], mask, free=block.get("free"),
                                         observe_outputs=block.get("observe_outputs", False))
    return frames[key]


def task_simulate(payload, solvers, frames):
    block, fault_ids = payload
    frame = _frame(block, frames)
    sites = CONTEXT["sites"]
    found = []
    for fault in fault_ids:
        mask = frame.detect(sites[fault])
        if mask:
            found.append((fault, mask))
    return found


def task_verify(payload, solvers, frames):
    """Faults that their own pattern of the block detects."""
    block, items = payload
    frame = _frame(block, frames)
    sites = CONTEXT["sites"]
    return [fault for fault, position in items if (frame.detect(sites[fault]) >> position) & 1]


MODES = {
    "protocol": dict(free_functional=False, free_protocol=False, macro_open=False, require=True),
    "ports": dict(free_functional=True, free_protocol=False, macro_open=False, require=True),
    "macros": dict(free_functional=True, free_protocol=False, macro_open=True, require=True),
    "constraints": dict(free_functional=True, free_protocol=True, macro_open=True, require=False),
    "free": dict(free_functional=True, free_protocol=True, macro_open=True, require=False),
}


def _solver(solvers, mode, clock):
    key = (mode, clock)
    if key not in solvers:
        import sat
        options = dict(MODES[mode])
        require = options.pop("require")
        if require and CONTEXT["requirement"] and "require" in inspect.signature(sat.FrameSolver).parameters:
            options["require"] = CONTEXT["requirement"]
        solvers[key] = sat.FrameSolver(CONTEXT["flat"], clock=clock, **options)
    return solvers[key]


def _test(solvers, mode, fault, clocks, limit):
    """First test over the clocks: (status, clock, cube)."""
    faults = CONTEXT["faults"]
    query = (faults.cell[fault], faults.pin[fault], 0, faults.value[fault])
    aborted = False
    for clock in clocks:
        status, cube = _solver(solvers, mode, clock).test(query, conflict_limit=limit)
        if status == "test":
            return "test", clock, cube
        aborted = aborted or status == "aborted"
    return ("aborted" if aborted else "untestable"), None, None


def task_test(payload, solvers, frames):
    mode, items, limit = payload
    return [(fault,) + _test(solvers, mode, fault, clocks, limit) for fault, clocks in items]


def task_classify(payload, solvers, frames):
    """Class of a fault that the ports-free step did not explain."""
    items, limit = payload
    results = []
    held = CONTEXT["held"]
    for fault, clocks, aborted in items:
        status, _, cube = _test(solvers, "macros", fault, clocks, limit)
        if status == "test":
            results.append((fault, "blocked_macro", "needs a macro output known or a macro input observed"))
            continue
        aborted = aborted or status == "aborted"
        status, _, cube = _test(solvers, "constraints", fault, clocks, limit)
        if status == "test":
            changed = sorted("%s at %d" % (port, value) for port, value in cube.items()
                             if isinstance(port, str) and port in held and held[port] != value)
            reason = "needs " + ", ".join(changed) if changed else "needs a macro enable at 1"
            results.append((fault, "constrained", reason))
            continue
        aborted = aborted or status == "aborted"
        status, _, cube = _test(solvers, "free", fault, ["all"], limit)
        if status == "untestable":
            results.append((fault, "redundant", "no test with every port free"))
        elif status == "aborted" or aborted:
            results.append((fault, "aborted", "conflict limit"))
        else:
            results.append((fault, "undetected", "test only with every clock pulsed"))
    return results


TASKS = {"simulate": task_simulate, "verify": task_verify, "test": task_test, "classify": task_classify}


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
class Pattern:
    __slots__ = ("kind", "name", "events", "bits", "free", "unload")

    def __init__(self, kind, name, events, bits, free=None):
        self.kind = kind
        self.name = name
        self.events = events
        self.bits = bits
        self.free = free
        self.unload = None


def block_of(patterns, key, model, observe_outputs=False):
    """Simulation block of patterns of one kind. Free functional inputs of
    a pattern replace their held value of 0."""
    width = len(patterns)
    columns = [0] * len(model.chain_flops)
    for position, pattern in enumerate(patterns):
        bits = pattern.bits
        for index in range(len(columns)):
            if bits[index]:
                columns[index] |= 1 << position
    block = {"key": key, "width": width, "states": columns}
    if patterns[0].kind == "reset":
        block["kind"] = "reset"
        block["asserted"] = {}
        for position, pattern in enumerate(patterns):
            port = pattern.events[0].split(":", 1)[1]
            block["asserted"][port] = block["asserted"].get(port, 0) | (1 << position)
        return block
    block["kind"] = "capture"
    block["domains"] = {}
    for position, pattern in enumerate(patterns):
        for event in pattern.events:
            block["domains"][event] = block["domains"].get(event, 0) | (1 << position)
    if observe_outputs:
        free = {}
        for position, pattern in enumerate(patterns):
            for port, value in (pattern.free or {}).items():
                free[port] = free.get(port, 0) | (value << position)
        block["free"] = free
        block["observe_outputs"] = True
    return block


def random_bits(rng, count, care):
    value = rng.getrandbits(count)
    bits = bytearray((value >> index) & 1 for index in range(count))
    for index, level in care.items():
        bits[index] = level
    return bits


def variable_column(number, rows):
    """Truth-table column of variable number over rows = 2**k minterms."""
    span = 1 << number
    unit = ((1 << span) - 1) << span
    period = span << 1
    return unit * (((1 << rows) - 1) // ((1 << period) - 1))


def enable_care_bits(model, log):
    """Chain flop values that hold every macro port enable at 0 in capture,
    from an exhaustive search of the few flops behind each enable."""
    flat = model.flat
    care = {}
    held = model.port_values(1)
    for enable in model.macro_enables:
        cone = set()
        sources = set()
        stack = [enable]
        while stack:
            net = stack.pop()
            driver = flat.driver[net]
            if driver is None:
                raise ValueError("macro enable net %s has no driver" % flat.nets[net])
            if driver[0] == "port":
                continue
            cell = flat.cells[driver[0]]
            if cell.index in model.output_net:
                if cell.index not in cone:
                    cone.add(cell.index)
                    stack.extend(model.inputs[cell.index])
            elif cell.kind == "flop" and cell.index in model.chain_position:
                sources.add(cell.index)
            elif cell.kind != "tie":
                raise ValueError("macro enable %s depends on %s" % (flat.nets[net], cell.name))
        sources = sorted(sources)
        if len(sources) > 16:
            raise ValueError("%d flops behind macro enable %s" % (len(sources), flat.nets[enable]))
        rows = 1 << len(sources)
        mask = (1 << rows) - 1
        V = [0] * model.net_count
        for name, value in held.items():
            V[flat.ports[name]] = mask if value else 0
        for tie in model.ties:
            cell = flat.cells[tie]
            definition = flat.libcells[cell.type]
            for pin in definition.outputs:
                if cell.pins.get(pin) is not None:
                    V[cell.pins[pin]] = mask if definition.functions[pin][1] else 0
        for number, flop in enumerate(sources):
            V[flat.cells[flop].pins["Q"]] = variable_column(number, rows)
        for index in sorted(cone, key=lambda index: model.key[index]):
            if index in model.unknown_cell:
                raise ValueError("macro enable %s depends on an unknown" % flat.nets[enable])
            V[model.output_net[index]] = model.function[index](V, mask)
        allowed = mask ^ V[enable]
        chosen = None
        for row in range(rows):
            if not (allowed >> row) & 1:
                continue
            values = {flop: (row >> number) & 1 for number, flop in enumerate(sources)}
            if all(care.get(flop, value) == value for flop, value in values.items()):
                chosen = values
                break
        if chosen is None:
            raise ValueError("no load holds macro enable %s at 0" % flat.nets[enable])
        care.update(chosen)
    position = {flop: index for index, flop in enumerate(model.chain_flops)}
    log.say("macro enables: %d nets held at 0 by %d chain flops" % (len(model.macro_enables), len(care)))
    return {position[flop]: value for flop, value in sorted(care.items())}


def check_enables(model, V, X, key):
    for net in model.macro_enables:
        if V[net] or X[net]:
            raise ValueError("block %s: macro enable %s is not 0 in every loaded state"
                             % (key, model.flat.nets[net]))


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------
class Generator:
    def __init__(self, args, log):
        self.args = args
        self.log = log

    def simulate(self, block, candidates):
        """fault -> detection mask over the block, for the candidates."""
        workers = self.workers
        lists = workers.spread(list(candidates))
        results = workers.run("simulate", [(block, faults) for faults in lists])
        found = {}
        for part in results:
            for fault, mask in part:
                found[fault] = mask
        return found

    def candidates(self, block, pool):
        """Faults of the pool whose reach can show in the block."""
        reach = self.reach
        bits = fault_list.REACH_RESET
        for clock in block.get("domains", ()):
            bits |= self.structure.domain_bit[clock]
        if block.get("observe_outputs"):
            bits |= fault_list.REACH_OUTPUT
        return [fault for fault in sorted(pool) if reach[fault] & bits]

    def clocks_of(self, fault):
        reach = self.reach[fault]
        clocks = [clock for clock in self.model.clocks if reach & self.structure.domain_bit[clock]]
        if not clocks:
            clocks = self.model.clocks if reach & fault_list.REACH_RESET else self.model.clocks[:1]
        return clocks

    def record(self, found, offset):
        for fault, mask in found.items():
            if fault in self.undetected:
                self.undetected.discard(fault)
                self.first[fault] = offset + (mask & -mask).bit_length() - 1

    # ------------------------------------------------------------------------
    def run(self):
        args = self.args
        log = self.log
        os.makedirs(args.out, exist_ok=True)

        # Flat model and chains
        flat = netlist.load(args.top, args.partition, cache=os.path.join(args.out, "flat.pkl"))
        chain_count = len([name for name in flat.ports if name.startswith("scan_in[")])
        chains = netlist.trace_chains(flat, count=chain_count)
        model = simulate.Model(flat, chains)
        self.flat, self.model = flat, model
        self.position = {flop: index for index, flop in enumerate(model.chain_flops)}
        self.load_length = max(len(chain["cells"]) for chain in chains)
        self.write_chains(os.path.join(args.out, "chains.txt"))
        log.say("model: %d cells, %d nets, %d gates in %d levels, %d chains of at most %d flops"
                % (len(flat.cells), len(flat.nets), len(model.order), max(model.level.values()),
                   len(chains), self.load_length))
        log.step("model")

        # Fault list and structural classes
        faults, structure, classes = fault_list.build(flat, model)
        self.faults, self.structure = faults, structure
        self.pin_counts = fault_list.pin_counts(flat)
        log.say("faults: %d uncollapsed, %d collapsed" % (len(faults), len(faults.collapsed)))
        self.final = {root: (found[0], found[1], None) for root, found in classes.items()}
        sites = {}
        self.reach = {}
        for root in faults.collapsed:
            if root in classes:
                continue
            site = fault_list.site(flat, model, faults, root)
            if site is None:
                self.final[root] = ("undetected", "not simulated", None)
                continue
            sites[root] = site
            self.reach[root] = structure.fault_reach(faults.cell[root], faults.pin[root])
        self.undetected = set(sites)
        self.first = {}
        log.say("structural classes: %d collapsed faults, %d left for patterns" % (len(classes), len(sites)))
        log.step("faults")

        # Macro enables
        care = enable_care_bits(model, log)
        requirement = {net: 0 for net in model.macro_enables}
        log.step("enable constraint")

        # Workers
        CONTEXT.update(flat=flat, model=model, faults=faults, sites=sites, requirement=requirement,
                       held={port: value for port, value in model.port_values(1).items()})
        self.workers = Workers(args.threads)
        try:
            self.generate(care)
        finally:
            self.workers.close()

    # ------------------------------------------------------------------------
    def generate(self, care):
        args = self.args
        log = self.log
        model = self.model
        flop_count = len(model.chain_flops)
        self.care = care

        # Chain test
        bits = bytearray(flop_count)
        for chain in model.chains:
            for position, (flop, _) in enumerate(chain["cells"]):
                bits[self.position[flop]] = 1 if position % 4 >= 2 else 0
        chain_pattern = Pattern("chain", "chain_test", [], bits)

        # Reset patterns
        resets = []
        for port in model.resets:
            bits = bytearray([1]) * flop_count
            for index, level in care.items():
                bits[index] = level
            resets.append(Pattern("reset", "reset_%s" % port, ["reset:%s" % port], bits))
        if resets:
            block = block_of(resets, "reset", model)
            found = self.simulate(block, self.candidates(block, self.undetected))
            self.record(found, 1)
        log.say("reset patterns: %d, %d faults detected" % (len(resets), len(found) if resets else 0))
        log.step("reset patterns")

        # Random patterns per clock domain
        stuck = []
        for clock in model.clocks:
            for number in range(args.random_blocks):
                rng = random.Random("%d:random:%s:%d" % (args.seed, clock, number))
                block_patterns = [Pattern("stuck", "random_%s_%d_%d" % (clock, number, position), [clock],
                                          random_bits(rng, flop_count, care)) for position in range(BLOCK)]
                block = block_of(block_patterns, "random %s %d" % (clock, number), model)
                found = self.simulate(block, self.candidates(block, self.undetected))
                before = len(self.undetected)
                self.record(found, 1 + len(resets) + len(stuck))
                stuck.extend(block_patterns)
                new = before - len(self.undetected)
                log.say("random %s block %d: %d new, %d left" % (clock, number, new, len(self.undetected)))
                if new < args.random_stop:
                    break
        log.step("random patterns")

        # SAT patterns
        self.sat_status = {}
        targeted = set()
        round_number = 0
        while True:
            chosen = [fault for fault in sorted(self.undetected) if fault not in targeted][:args.sat_round]
            if not chosen:
                break
            targeted.update(chosen)
            items = [(fault, self.clocks_of(fault)) for fault in chosen]
            lists = self.workers.spread(items)
            results = self.workers.run("test", [("protocol", part, args.conflicts) for part in lists])
            outcomes = sorted(result for part in results for result in part)
            slots = {clock: [] for clock in model.clocks}
            owner = {}
            for fault, status, clock, cube in outcomes:
                if status != "test":
                    self.sat_status[fault] = status
                    continue
                wanted = {}
                for key, level in cube.items():
                    if isinstance(key, int) and key in model.chain_position:
                        wanted[self.position[key]] = level
                if any(care.get(index, level) != level for index, level in wanted.items()):
                    self.sat_status[fault] = "enable conflict"
                    continue
                for slot in slots[clock]:
                    if all(slot.get(index, level) == level for index, level in wanted.items()):
                        slot.update(wanted)
                        break
                else:
                    slot = dict(care)
                    slot.update(wanted)
                    slots[clock].append(slot)
                self.sat_status[fault] = "test"
                owner[fault] = True
            rng = random.Random("%d:sat:%d" % (args.seed, round_number))
            new_patterns = []
            for clock in model.clocks:
                for number, slot in enumerate(slots[clock]):
                    new_patterns.append(Pattern("stuck", "sat_%d_%s_%d" % (round_number, clock, number), [clock],
                                                random_bits(rng, flop_count, slot)))
            before = len(self.undetected)
            for start in range(0, len(new_patterns), BLOCK):
                part = new_patterns[start:start + BLOCK]
                block = block_of(part, "sat %d %d" % (round_number, start), model)
                found = self.simulate(block, self.candidates(block, self.undetected))
                self.record(found, 1 + len(resets) + len(stuck))
                stuck.extend(part)
            counts = {}
            for fault, status, _, _ in outcomes:
                counts[status] = counts.get(status, 0) + 1
            for fault in owner:
                if fault in self.undetected:
                    self.sat_status[fault] = "not confirmed"
                    counts["not confirmed"] = counts.get("not confirmed", 0) + 1
            log.say("sat round %d: %d targeted (%s), %d patterns, %d new, %d left"
                    % (round_number, len(chosen), ", ".join("%s %d" % item for item in sorted(counts.items())),
                       len(new_patterns), before - len(self.undetected), len(self.undetected)))
            round_number += 1
        log.step("sat patterns")

        # Compaction by reverse-order fault simulation
        detected = set(self.first)
        reset_detected = {fault for fault, first in self.first.items() if first <= len(resets)}
        pool = detected - reset_detected
        keep = set()
        for end in range(len(stuck), 0, -BLOCK):
            start = max(0, end - BLOCK)
            block = block_of(stuck[start:end], "reverse %d" % start, model)
            found = self.simulate(block, self.candidates(block, pool))
            for fault, mask in found.items():
                keep.add(start + mask.bit_length() - 1)
                pool.discard(fault)
        if pool:
            raise RuntimeError("%d detected faults are lost in compaction" % len(pool))
        kept = [stuck[index] for index in sorted(keep)]
        log.say("compaction: %d of %d stuck-at patterns kept" % (len(kept), len(stuck)))
        log.step("compaction")

        # Final pass: first detecting pattern and expected unloads
        self.patterns = [chain_pattern] + resets + kept
        chain_pattern.unload = self.chain_strings(chain_pattern.bits)
        pool = set(detected)
        self.first = {}
        offset = 1
        groups = ([resets] if resets else []) + [kept[start:start + BLOCK] for start in range(0, len(kept), BLOCK)]
        for number, group in enumerate(groups):
            block = block_of(group, "final %d" % number, model)
            found = self.simulate(block, self.candidates(block, pool))
            for fault, mask in found.items():
                self.first[fault] = offset + (mask & -mask).bit_length() - 1
                pool.discard(fault)
            self.unloads(group, block)
            offset += len(group)
        if pool:
            raise RuntimeError("%d detected faults are not detected by the final patterns" % len(pool))
        log.say("macro enables at 0 in the loaded state of every final pattern (%d blocks simulated)" % len(groups))
        for fault, first in self.first.items():
            self.final[fault] = ("detected", "reset pattern" if first <= len(resets) else "stuck-at pattern", first)
        self.undetected = set(self.reach) - set(self.first)
        log.say("final patterns: %d (1 chain test, %d reset, %d stuck-at), %d faults detected"
                % (len(self.patterns), len(resets), len(kept), len(self.first)))
        log.step("final simulation")

        self.classify()
        log.step("classification")
        self.memory_test()
        self.write_outputs()
        log.step("outputs")

    # ------------------------------------------------------------------------
    def classify(self):
        args = self.args
        log = self.log
        left = sorted(self.undetected)
        log.say("classifying %d faults" % len(left))
        if not left:
            return
        items = [(fault, self.clocks_of(fault)) for fault in left]
        results = self.workers.run("test", [("ports", part, args.conflicts) for part in self.workers.spread(items)])
        outcomes = sorted(result for part in results for result in part)

        # A ports-free test counts only where the simulator confirms it
        tests = [(fault, clock, cube) for fault, status, clock, cube in outcomes if status == "test"]
        aborted = {fault for fault, status, _, _ in outcomes if status == "aborted"}
        confirmed = set()
        rng = random.Random("%d:ports" % args.seed)
        flop_count = len(self.model.chain_flops)
        for start in range(0, len(tests), BLOCK):
            part = tests[start:start + BLOCK]
            patterns = []
            for fault, clock, cube in part:
                wanted = dict(self.care)
                free = {}
                for key, level in cube.items():
                    if isinstance(key, int) and key in self.model.chain_position:
                        wanted[self.position[key]] = level
                    elif isinstance(key, str) and key in self.model.functional_inputs:
                        free[key] = level
                patterns.append(Pattern("stuck", "ports", [clock], random_bits(rng, flop_count, wanted), free or None))
            block = block_of(patterns, "ports %d" % start, self.model, observe_outputs=True)
            items = [(fault, position) for position, (fault, _, _) in enumerate(part)]
            results = self.workers.run("verify", [(block, chunk) for chunk in self.workers.spread(items)])
            for chunk in results:
                confirmed.update(chunk)
        for fault in confirmed:
            if self.sat_status.get(fault) == "aborted":
                self.final[fault] = ("aborted", "conflict limit without the functional ports", None)
                continue
            reach = self.reach[fault]
            only_outputs = not reach & (fault_list.DOMAIN_BITS | fault_list.REACH_RESET)
            self.final[fault] = ("functional_ports", "reaches only functional outputs" if only_outputs
                                 else "needs functional inputs or outputs", None)
        rest = [(fault, self.clocks_of(fault), fault in aborted) for fault in left if fault not in confirmed]
        results = self.workers.run("classify", [(part, args.conflicts) for part in self.workers.spread(rest)])
        for part in results:
            for fault, fault_class, reason in part:
                if self.sat_status.get(fault) == "not confirmed" and fault_class == "blocked_macro":
                    reason = "unknown from a macro output"
                self.final[fault] = (fault_class, reason, None)
        log.say("classified: %d at functional ports, %d by the relaxed solvers" % (len(confirmed), len(rest)))

    def memory_test(self):
        """Blocked faults that the memory test's fault simulation detects."""
        path = self.args.memory_faults
        self.memory_note = None
        blocked = [root for root, (fault_class, _, _) in self.final.items() if fault_class == "blocked_macro"]
        if not path or not os.path.exists(path):
            self.memory_note = ("The memory test's fault list (%s) is absent, so the %d collapsed faults "
                                "blocked by a macro are counted as blocked." % (path, len(blocked)))
            self.log.say(self.memory_note)
            return
        detected = set()
        listed = 0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or line.startswith("#"):
                    continue
                if len(words) < 3 or words[2] not in ("detected", "undetected"):
                    raise ValueError("%s: cannot read line %r" % (path, line.rstrip()))
                listed += 1
                if words[2] == "detected":
                    detected.add(words[0] + " " + words[1])
        upgraded = 0
        for root in blocked:
            names = [self.faults.name(self.flat, member) for member in self.faults.members[root]]
            if any(name in detected for name in names):
                self.final[root] = ("memory_test", "memory test", None)
                upgraded += 1
        self.memory_note = ("The memory test's fault simulation lists %d faults; %d of the %d collapsed faults "
                            "blocked by a macro are detected by it." % (listed, upgraded, len(blocked)))
        self.log.say(self.memory_note)

    # ------------------------------------------------------------------------
    def chain_strings(self, bits):
        return ["".join("01"[bits[self.position[flop]]] for flop, _ in chain["cells"])
                for chain in self.model.chains]

    def unloads(self, group, block):
        model = self.model
        states = dict(zip(model.chain_flops, block["states"]))
        mask = (1 << block["width"]) - 1
        if block["kind"] == "reset":
            frame = simulate.ResetFrame(model, states, block["asserted"], mask)
            for steps in frame.cycles:
                check_enables(model, steps[0][0], steps[0][1], block["key"])
        else:
            frame = simulate.Frame(model, states, block["domains"], mask)
            check_enables(model, frame.V, frame.X, block["key"])
        for position, pattern in enumerate(group):
            bit = 1 << position
            pattern.unload = []
            for chain in model.chains:
                characters = []
                for flop, _ in chain["cells"]:
                    one, zero = frame.unload(flop)
                    characters.append("1" if one & bit else ("0" if zero & bit else "X"))
                pattern.unload.append("".join(characters))

    # ------------------------------------------------------------------------
    def write_chains(self, path):
        flat = self.flat
        model = self.model
        lines = ["# Generated by %s: scan chains of the routed block" % GENERATOR]
        for chain in model.chains:
            first = chain["cells"][0][0] if chain["cells"] else None
            clock = model.flop_domain[first] if first is not None else "none"
            lines.append("chain %d %s %d" % (chain["number"], clock, len(chain["cells"])))
        for chain in model.chains:
            for position, (flop, _) in enumerate(chain["cells"]):
                lines.append("cell %d %d %s" % (chain["number"], position, flat.cells[flop].name))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_patterns(self, path):
        model = self.model
        lines = ["# Generated by %s: chain test, reset and stuck-at patterns" % GENERATOR,
                 "# Seed %d; expected unload bits X are not compared" % self.args.seed,
                 "chains %d %d" % (len(model.chains), self.load_length)]
        for number, pattern in enumerate(self.patterns):
            lines.append("pattern %d %s %s" % (number, pattern.kind, pattern.name))
            for chain, bits in zip(model.chains, self.chain_strings(pattern.bits)):
                lines.append("load %d %s" % (chain["number"], bits))
            lines.append(" ".join(["capture"] + pattern.events))
            for chain, bits in zip(model.chains, pattern.unload):
                lines.append("unload %d %s" % (chain["number"], bits))
            lines.append("end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_faults(self, path, unit_of):
        flat = self.flat
        faults = self.faults
        lines = ["# Generated by %s: every collapsed stuck-at fault" % GENERATOR,
                 "# <cell>/<pin> <sa0|sa1> <class> <class size> <first detecting pattern or -> <level> <unit>"]
        for root in faults.collapsed:
            fault_class, _, first = self.final[root]
            cell = flat.cells[faults.cell[root]]
            lines.append("%s %s %d %s %s %s" % (faults.name(flat, root), fault_class, len(faults.members[root]),
                                               "-" if first is None else first, coverage.level_name(cell.level),
                                               unit_of[cell.index].replace(" ", "_")))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_outputs(self):
        args = self.args
        out = args.out
        log = self.log
        unit_of = coverage.units(self.flat, self.model)
        self.write_patterns(os.path.join(out, "stuck.pat"))
        self.write_faults(os.path.join(out, "faults.txt"), unit_of)
        cycles = sum(self.load_length + len(pattern.events) * (2 if pattern.kind == "reset" else 1)
                     for pattern in self.patterns) + self.load_length
        counts = {}
        for pattern in self.patterns:
            counts[pattern.kind] = counts.get(pattern.kind, 0) + 1
        log.step("write patterns")
        summary = {
            "target": TARGET,
            "patterns": [
                ("Patterns", "%d" % len(self.patterns)),
                ("  chain test", "%d" % counts.get("chain", 0)),
                ("  reset", "%d" % counts.get("reset", 0)),
                ("  stuck-at (one capture pulse each)", "%d" % counts.get("stuck", 0)),
                ("Load length (shift cycles)", "%d" % self.load_length),
                ("Test cycles (loads, captures, last unload)", "%d" % cycles),
                ("Test time at 25 MHz", "%.3f ms" % (cycles * CLOCK_PERIOD_NS * 1e-6)),
            ],
            "notes": [""] + wrap(self.memory_note or ""),
            "fault_notes": wrap("Faults sit on the %d connected pins of the logic cells; %d pins that the "
                                "netlist leaves open (the flops' Q_N among them) carry none. A net whose "
                                "only load besides antenna diodes is one cell pin is fanout-free for "
                                "collapsing." % self.pin_counts),
            "run": [(name, "%.1f s" % seconds) for name, seconds in log.steps] +
                   [("Total", "%.1f s" % (time.time() - log.start)),
                    ("Worker processes", "%d" % args.threads),
                    ("Seed", "%d" % args.seed),
                    ("Conflict limit", "%d" % args.conflicts)],
        }
        block, tallies = coverage.write_coverage(os.path.join(out, "coverage.rpt"), self.flat, self.faults,
                                                 self.final, unit_of, summary, GENERATOR)
        coverage.write_groups(os.path.join(out, "groups.rpt"), self.flat, self.faults, self.final, unit_of,
                              GENERATOR)
        digests = ["# Generated by %s: SHA-256 digests of the generator's outputs" % GENERATOR]
        for name in ("chains.txt", "stuck.pat", "faults.txt"):
            with open(os.path.join(out, name), "rb") as handle:
                digests.append("%s  %s" % (hashlib.sha256(handle.read()).hexdigest(), name))
        with open(os.path.join(out, "digests.txt"), "w") as handle:
            handle.write("\n".join(digests) + "\n")
        for line in digests[1:]:
            log.say("sha256 " + line)
        test, fault, total = block.coverage(True)
        log.say("block: %d collapsed faults, test coverage %.2f%%, fault coverage %.2f%%" % (total, test, fault))
        for name in sorted(tallies):
            if name != "block":
                test, fault, total = tallies[name].coverage(True)
                log.say("%s: test coverage %.2f%%, fault coverage %.2f%%" % (name, test, fault))


def wrap(text, width=74):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    if line:
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Expected classes of a small case
# ----------------------------------------------------------------------------
def check_expected(path, faults_path):
    """Every fault of the expected list must have its class in faults.txt;
    returns the number of mismatches."""
    found = {}
    with open(faults_path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            found[words[0] + " " + words[1]] = words[2]
    misses = 0
    checked = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError("%s: cannot read line %r" % (path, line.rstrip()))
            name = words[0] + " " + words[1]
            checked += 1
            if name not in found:
                print("expected fault %s is not in the collapsed fault list" % name)
                misses += 1
            elif found[name] != words[2]:
                print("fault %s: class %s, expected %s" % (name, found[name], words[2]))
                misses += 1
    print("%d expected classes checked, %d mismatches" % (checked, misses))
    return misses if checked else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--random-blocks", type=int, default=40)
    parser.add_argument("--random-stop", type=int, default=64)
    parser.add_argument("--sat-round", type=int, default=2048)
    parser.add_argument("--memory-faults")
    parser.add_argument("--expect")
    args = parser.parse_args()
    for path in [args.top] + ([args.partition] if args.partition else []):
        if not os.path.exists(path):
            sys.exit("generate: netlist %s is missing" % path)
    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "generate.log"))
    log.say("netlists: %s %s; %d workers; seed %d" % (args.top, args.partition or "", args.threads, args.seed))
    Generator(args, log).run()
    if args.expect:
        misses = check_expected(args.expect, os.path.join(args.out, "faults.txt"))
        if misses:
            print("generate: FAIL, %d faults differ from %s" % (misses, args.expect))
            sys.exit(1)
        print("generate: PASS, every expected class found")


if __name__ == "__main__":
    main()
