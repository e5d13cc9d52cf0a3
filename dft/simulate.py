# ============================================================================
# simulate.py : bit-parallel capture frame and fault simulation
# ============================================================================

import heapq
import re

import netlist

# Patterns are bits of Python integers: bit j of every value is pattern j of
# a block. Nets that an unknown can reach (macro outputs, flops off the
# chains) carry a second integer with the unknown bits, and a value bit is
# always 0 where its unknown bit is 1.

HELD_HIGH = ("test_mode", "reset")


# ----------------------------------------------------------------------------
# Port roles
# ----------------------------------------------------------------------------
def port_role(name, direction):
    base = name.split("[")[0]
    if direction == "input":
        if base.startswith("clk_"):
            return "clock"
        if re.match(r"rst_\w+_n$", base):
            return "reset"
        if base in ("scan_en", "test_mode", "scan_in"):
            return base
        return "functional"
    return "scan_out" if base == "scan_out" else "output"


# ----------------------------------------------------------------------------
# Function compilers
# ----------------------------------------------------------------------------
def _binary(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return "(m ^ %s)" % _binary(tree[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(_binary(term, names) for term in tree[1:]) + ")"


def _dual(tree, names, lines):
    """Lines computing (known one, known zero) of a tree; returns their names."""
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return ("m", "0") if tree[1] else ("0", "m")
    if kind == "not":
        one, zero = _dual(tree[1], names, lines)
        return zero, one
    terms = [_dual(term, names, lines) for term in tree[1:]]
    index = len(lines)
    if kind == "and":
        lines.append("o%d = %s" % (index, " & ".join(t[0] for t in terms)))
        lines.append("z%d = %s" % (index, " | ".join(t[1] for t in terms)))
    elif kind == "or":
        lines.append("o%d = %s" % (index, " | ".join(t[0] for t in terms)))
        lines.append("z%d = %s" % (index, " & ".join(t[1] for t in terms)))
    else:
        (a1, a0), (b1, b0) = terms
        lines.append("o%d = (%s & %s) | (%s & %s)" % (index, a1, b0, a0, b1))
        lines.append("z%d = (%s & %s) | (%s & %s)" % (index, a1, b1, a0, b0))
    return "o%d" % index, "z%d" % index


def binary_source(tree, arguments):
    """Expression of a tree with pin names replaced by argument expressions."""
    return _binary(tree, arguments)


def dual_source(tree, arguments):
    """Body of a function returning (value, unknown) from dual-rail arguments."""
    lines = []
    one, zero = _dual(tree, arguments, lines)
    lines.append("return %s, m ^ %s ^ %s" % (one, one, zero))
    return lines


def compile_type_function(tree, inputs):
    """f(values..., m) of one cell type, for evaluating a forced input."""
    names = {pin: "a%d" % k for k, pin in enumerate(inputs)}
    source = "lambda %s: %s" % (", ".join(["a%d" % k for k in range(len(inputs))] + ["m"]),
                                binary_source(tree, names))
    return eval(source)


# ----------------------------------------------------------------------------
# Three-valued operations on (one, zero) pairs
# ----------------------------------------------------------------------------
def pair(value, unknown, mask):
    return value, mask ^ value ^ unknown


def mux(select, low, high):
    """select ? high : low on (one, zero) pairs."""
    s1, s0 = select
    a1, a0 = low
    b1, b0 = high
    return (s1 & b1) | (s0 & a1) | (a1 & b1), (s1 & b0) | (s0 & a0) | (a0 & b0)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Model:
    """Levelized data model of the capture frame."""

    def __init__(self, flat, chains):
        self.flat = flat
        cells = flat.cells
        libcells = flat.libcells
        count = len(flat.nets)
        self.net_count = count

        # Ports
        self.roles = {name: port_role(name, flat.directions[name]) for name in flat.ports}
        self.clocks = sorted(name for name, role in self.roles.items() if role == "clock")
        self.resets = sorted(name for name, role in self.roles.items() if role == "reset")
        self.functional_inputs = sorted(name for name, role in self.roles.items() if role == "functional")
        self.functional_outputs = sorted(name for name, role in self.roles.items() if role == "output")

        # Chains
        self.chains = chains
        self.chain_position = {}
        for chain in chains:
            for position, (flop, _) in enumerate(chain["cells"]):
                self.chain_position[flop] = (chain["number"], position)
        self.chain_flops = sorted(self.chain_position)

        # Clock network
        self.clock_net = [False] * count
        stack = [flat.ports[name] for name in self.clocks]
        while stack:
            net = stack.pop()
            if self.clock_net[net]:
                continue
            self.clock_net[net] = True
            for load in flat.loads[net]:
                if load[0] == "port":
                    continue
                cell = cells[load[0]]
                if cell.kind == "gate" and load[1] == "CLK":
                    stack.append(cell.pins["GCLK"])
                elif cell.kind == "comb" and netlist._is_buffer(libcells, cell) is not None:
                    stack.append(cell.pins[libcells[cell.type].outputs[0]])

        # Flops and clock gates
        self.flops = [cell.index for cell in cells if cell.kind == "flop"]
        self.gates = [cell.index for cell in cells if cell.kind == "gate"]
        self.flop_domain = {}
        self.flop_gate = {}
        self.gate_domain = {}
        self.gate_flops = {gate: [] for gate in self.gates}
        for gate in self.gates:
            port, upstream = netlist.clock_source(flat, cells[gate].pins["CLK"])
            if upstream:
                raise ValueError("clock gate %s is behind another clock gate" % cells[gate].name)
            self.gate_domain[gate] = port
        for flop in self.flops:
            port, upstream = netlist.clock_source(flat, cells[flop].pins["CLK"])
            if len(upstream) > 1:
                raise ValueError("flop %s is behind two clock gates" % cells[flop].name)
            self.flop_domain[flop] = port
            self.flop_gate[flop] = upstream[0] if upstream else None
            if upstream and flop in self.chain_position:
                self.gate_flops[upstream[0]].append(flop)
        # Domains in the order of their flop counts (clk_core first)
        sizes = {clock: 0 for clock in self.clocks}
        for flop in self.chain_position:
            if self.flop_domain[flop] in sizes:
                sizes[self.flop_domain[flop]] += 1
        self.clocks.sort(key=lambda clock: (-sizes[clock], clock))
        self.macros = [cell.index for cell in cells if cell.kind == "macro"]
        self.ties = [cell.index for cell in cells if cell.kind == "tie"]

        # Comb cells off the clock network, in topological order
        self.output_net = {}
        self.inputs = {}
        comb = []
        for cell in cells:
            if cell.kind != "comb":
                continue
            definition = libcells[cell.type]
            if len(definition.outputs) != 1 or definition.outputs[0] not in definition.functions:
                raise ValueError("cell %s (%s) is not a single-output gate" % (cell.name, cell.type))
            output = cell.pins.get(definition.outputs[0])
            if output is None:
                continue
            if self.clock_net[output]:
                continue
            self.output_net[cell.index] = output
            self.inputs[cell.index] = [cell.pins[pin] for pin in definition.inputs]
            comb.append(cell.index)
        waiting = {}
        ready = [False] * count
        for net in range(count):
            driver = flat.driver[net]
            if driver is None or driver[0] == "port" or cells[driver[0]].index not in self.output_net:
                ready[net] = True
        self.level = {}
        net_level = [0] * count
        queue = []
        for index in comb:
            pending = sum(1 for net in set(self.inputs[index]) if not ready[net])
            waiting[index] = pending
            if pending == 0:
                queue.append(index)
        readers = {}
        for index in comb:
            for net in set(self.inputs[index]):
                if not ready[net]:
                    readers.setdefault(net, []).append(index)
        self.order = []
        while queue:
            queue.sort()
            next_queue = []
            for index in queue:
                level = 1 + max([net_level[net] for net in self.inputs[index]] + [0])
                self.level[index] = level
                output = self.output_net[index]
                net_level[output] = level
                self.order.append(index)
                for reader in readers.get(output, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        next_queue.append(reader)
            queue = next_queue
        if len(self.order) != len(comb):
            raise ValueError("%d gates are on combinational loops" % (len(comb) - len(self.order)))
        self.order.sort(key=lambda index: (self.level[index], index))

        # Unknown sources and their reach
        self.unknown_net = [False] * count
        for macro in self.macros:
            for net in cells[macro].pins.get("A_DOUT", []):
                self.unknown_net[net] = True
        for flop in self.flops:
            if flop not in self.chain_position and cells[flop].pins.get("Q") is not None:
                self.unknown_net[cells[flop].pins["Q"]] = True
        for net in range(count):
            if flat.driver[net] is None and (flat.loads[net]) and net not in flat.constants:
                self.unknown_net[net] = True
        self.unknown_cell = set()
        for index in self.order:
            if any(self.unknown_net[net] for net in self.inputs[index]):
                self.unknown_cell.add(index)
                self.unknown_net[self.output_net[index]] = True

        # Per-instance evaluation functions
        source = ["def build():", "    return {"]
        for index in self.order:
            cell = cells[index]
            definition = libcells[cell.type]
            tree = definition.functions[definition.outputs[0]]
            if index in self.unknown_cell:
                names = {pin: ("P%d" % k, "Q%d" % k) for k, pin in enumerate(definition.inputs)}
                body = dual_source(tree, names)
                prologue = []
                for k, net in enumerate(self.inputs[index]):
                    prologue.append("P%d = V[%d]" % (k, net))
                    prologue.append("Q%d = m ^ V[%d] ^ X[%d]" % (k, net, net))
                function_name = "d%d" % index
                source.insert(0, "def %s(V, X, m):\n    %s" % (function_name, "\n    ".join(prologue + body)))
                source.append("        %d: %s," % (index, function_name))
            else:
                names = {pin: "V[%d]" % net for pin, net in zip(definition.inputs, self.inputs[index])}
                source.append("        %d: lambda V, m: %s," % (index, binary_source(tree, names)))
        source.append("    }")
        namespace = {}
        exec(compile("\n".join(source), "<cells>", "exec"), namespace)
        self.function = namespace["build"]()
        self.type_function = {}
        for index in self.order:
            cell_type = cells[index].type
            if cell_type not in self.type_function:
                definition = libcells[cell_type]
                self.type_function[cell_type] = compile_type_function(
                    definition.functions[definition.outputs[0]], definition.inputs)
        self.program = [(index, self.output_net[index], self.function[index], index in self.unknown_cell)
                        for index in self.order]
        self.key = {index: (self.level[index] << 20) | index for index in self.order}

        # Loads seen by the propagation
        self.net_cells = [[] for _ in range(count)]
        self.net_flops = [[] for _ in range(count)]
        self.net_gates = [[] for _ in range(count)]
        self.net_outputs = [[] for _ in range(count)]
        self.net_macros = [[] for _ in range(count)]
        for net in range(count):
            seen = set()
            for load in flat.loads[net]:
                if load[0] == "port":
                    if self.roles[load[1]] == "output":
                        self.net_outputs[net].append(load[1])
                    continue
                cell = cells[load[0]]
                if load[0] in self.output_net:
                    if load[0] not in seen:
                        seen.add(load[0])
                        self.net_cells[net].append(load[0])
                elif cell.kind == "flop" and load[1] in ("D", "SCD", "SCE", "RESET_B") \
                        and load[0] in self.chain_position:
                    self.net_flops[net].append(load[0])
                elif cell.kind == "gate" and load[1] in ("GATE", "SCE"):
                    self.net_gates[net].append(load[0])
                elif cell.kind == "macro" and load[1] != "A_CLK":
                    self.net_macros[net].append(load)
            self.net_flops[net] = sorted(set(self.net_flops[net]))
            self.net_gates[net] = sorted(set(self.net_gates[net]))
        self.flop_pins = {flop: cells[flop].pins for flop in self.flops}
        self.gate_pins = {gate: cells[gate].pins for gate in self.gates}

        # Macro enables
        self.macro_enables = [cells[macro].pins["A_MEN"] for macro in self.macros
                              if cells[macro].pins.get("A_MEN") is not None]

    # ------------------------------------------------------------------------
    # Port values of a frame
    # ------------------------------------------------------------------------
    def port_values(self, mask, free=None):
        """Held values of the protocol, with free ports taken from free."""
        values = {}
        for name, role in self.roles.items():
            if role in ("output", "scan_out"):
                continue
            value = mask if role in HELD_HIGH else 0
            if free and name in free:
                value = free[name]
            values[name] = value
        return values

    # ------------------------------------------------------------------------
    # Good machine
    # ------------------------------------------------------------------------
    def evaluate(self, ports, states, mask, dout=None):
        """Net values and unknown masks of a frame. states: flop -> value
        for the chain flops (others are unknown); dout: macro output net ->
        value when the macro outputs are driven, else unknown."""
        flat = self.flat
        V = [0] * self.net_count
        X = [0] * self.net_count
        for name, value in ports.items():
            V[flat.ports[name]] = value
        for net, value in flat.constants.items():
            V[net] = mask if value else 0
        for tie in self.ties:
            cell = flat.cells[tie]
            definition = flat.libcells[cell.type]
            for pin in definition.outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    V[net] = mask if definition.functions[pin][1] else 0
        for net in range(self.net_count):
            if self.unknown_net[net]:
                X[net] = mask
        for flop in self.flops:
            net = self.flop_pins[flop].get("Q")
            if net is not None and flop in self.chain_position:
                V[net] = states[flop] & mask
                X[net] = 0
        if dout:
            for net, value in dout.items():
                V[net] = value
                X[net] = 0
        for _, output, function, unknown in self.program:
            if unknown:
                V[output], X[output] = function(V, X, mask)
            else:
                V[output] = function(V, mask)
        return V, X

    def gate_enable(self, gate, V, X, mask):
        pins = self.gate_pins[gate]
        g1, g0 = pair(V[pins["GATE"]], X[pins["GATE"]], mask)
        s1, s0 = pair(V[pins["SCE"]], X[pins["SCE"]], mask)
        return g1 | s1, g0 & s0

    def flop_next(self, flop, V, X, mask, clocked, states, forced=None, enable=None):
        """Captured (one, zero) of a chain flop. clocked: patterns that
        pulse the flop's clock port; forced: (pin, value) of a stuck pin;
        enable: the clock gate's (one, zero) when it differs from good."""
        pins = self.flop_pins[flop]
        values = {}
        for pin in ("D", "SCD", "SCE", "RESET_B"):
            net = pins[pin]
            values[pin] = pair(V[net], X[net], mask)
        if forced:
            values[forced[0]] = (mask, 0) if forced[1] else (0, mask)
        state = states[flop] & mask
        hold = (state, mask ^ state)
        gate = self.flop_gate[flop]
        if enable is None:
            enable = self.gate_enable(gate, V, X, mask) if gate is not None else (mask, 0)
        pulse = (clocked & enable[0], (mask ^ clocked) | enable[1])
        data = mux(values["SCE"], values["D"], values["SCD"])
        one, zero = mux(pulse, hold, data)
        clear1, clear0 = values["RESET_B"]
        return one & clear1, zero | clear0

    def capture(self, V, X, mask, domains, states):
        """Good captured (one, zero) of every chain flop; domains: clock port
        -> patterns that pulse it."""
        result = {}
        enables = {gate: self.gate_enable(gate, V, X, mask) for gate in self.gates}
        for flop in self.chain_flops:
            gate = self.flop_gate[flop]
            result[flop] = self.flop_next(flop, V, X, mask, domains.get(self.flop_domain[flop], 0),
                                          states, enable=enables[gate] if gate is not None else None)
        return result, enables

    # ------------------------------------------------------------------------
    # Faulty machine
    # ------------------------------------------------------------------------
    def propagate(self, V, X, mask, sources, stem=None, branch=None):
        """Writes the faulty values of the fanout of sources (net -> value,
        unknown) into V and X in place; returns the good values of every
        net written, so that the caller can restore them. A stuck net
        (stem) keeps its source value, and a gate with a stuck input pin
        (branch: gate, position, value) is evaluated with it."""
        saved = {}
        heap = []
        queued = set()
        net_cells = self.net_cells
        key = self.key
        for net, (value, unknown) in sources.items():
            if V[net] == value and X[net] == unknown:
                continue
            saved[net] = (V[net], X[net])
            V[net] = value
            X[net] = unknown
            for index in net_cells[net]:
                if index not in queued:
                    queued.add(index)
                    heapq.heappush(heap, key[index])
        function = self.function
        output_net = self.output_net
        unknown_cell = self.unknown_cell
        while heap:
            index = heapq.heappop(heap) & 0xFFFFF
            output = output_net[index]
            if output == stem:
                continue
            if branch is not None and index == branch[0]:
                value, unknown = self.branch_value(index, branch[1], branch[2], V, X, mask)
            elif index in unknown_cell:
                value, unknown = function[index](V, X, mask)
            else:
                value = function[index](V, mask)
                unknown = 0
            if value == V[output] and unknown == X[output]:
                continue
            if output not in saved:
                saved[output] = (V[output], X[output])
            V[output] = value
            X[output] = unknown
            for reader in net_cells[output]:
                if reader not in queued:
                    queued.add(reader)
                    heapq.heappush(heap, key[reader])
        return saved

    @staticmethod
    def restore(V, X, saved):
        for net, (value, unknown) in saved.items():
            V[net] = value
            X[net] = unknown

    def branch_value(self, index, position, stuck, V, X, mask):
        """Output of a gate with one input pin stuck."""
        cell = self.flat.cells[index]
        if index in self.unknown_cell:
            definition = self.flat.libcells[cell.type]
            values = {}
            for pin, input_net in zip(definition.inputs, self.inputs[index]):
                values[pin] = pair(V[input_net], X[input_net], mask)
            values[definition.inputs[position]] = (mask, 0) if stuck else (0, mask)
            one, zero = _dual_evaluate(definition.functions[definition.outputs[0]], values, mask)
            return one, mask ^ one ^ zero
        arguments = [V[net] for net in self.inputs[index]]
        arguments[position] = mask if stuck else 0
        return self.type_function[cell.type](*arguments, mask), 0


def _dual_evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return (mask, 0) if tree[1] else (0, mask)
    if kind == "not":
        one, zero = _dual_evaluate(tree[1], values, mask)
        return zero, one
    terms = [_dual_evaluate(term, values, mask) for term in tree[1:]]
    if kind == "and":
        one, zero = mask, 0
        for term_one, term_zero in terms:
            one &= term_one
            zero |= term_zero
        return one, zero
    if kind == "or":
        one, zero = 0, mask
        for term_one, term_zero in terms:
            one |= term_one
            zero &= term_zero
        return one, zero
    (a1, a0), (b1, b0) = terms
    return (a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
class Frame:
    """Good machine of one block of capture patterns and the detection
    mask of a fault over it. Free ports (a dict of port values) replace
    the held values; outputs and macros add observation points."""

    def __init__(self, model, states, domains, mask, free=None, observe_outputs=False,
                 observe_macros=False):
        self.model = model
        self.states = states
        self.domains = domains
        self.mask = mask
        self.observe_outputs = observe_outputs
        self.observe_macros = observe_macros
        self.V, self.X = model.evaluate(model.port_values(mask, free), states, mask)
        self.next, self.enables = model.capture(self.V, self.X, mask, domains, states)

    def unload(self, flop):
        return self.next[flop]

    def _flop_difference(self, flop, faulty):
        good_one, good_zero = self.next[flop]
        return (good_one & faulty[1]) | (good_zero & faulty[0])

    def detect(self, site):
        model = self.model
        V, X, mask = self.V, self.X, self.mask
        kind = site[0]
        if kind == "flop":
            _, flop, pin, value = site
            clocked = self.domains.get(model.flop_domain[flop], 0)
            faulty = model.flop_next(flop, V, X, mask, clocked, self.states, forced=(pin, value))
            return self._flop_difference(flop, faulty)
        if kind == "gate":
            _, gate, pin, value = site
            pins = model.gate_pins[gate]
            other = pins["SCE" if pin == "GATE" else "GATE"]
            if value:
                enable = (mask, 0)
            else:
                enable = pair(V[other], X[other], mask)
            if enable == self.enables[gate]:
                return 0
            detected = 0
            for flop in model.gate_flops[gate]:
                clocked = self.domains.get(model.flop_domain[flop], 0)
                faulty = model.flop_next(flop, V, X, mask, clocked, self.states, enable=enable)
                detected |= self._flop_difference(flop, faulty)
            return detected
        if kind == "stem":
            _, net, value = site
            sources = {net: (mask if value else 0, 0)}
        else:
            _, index, position, value = site
            faulty = model.branch_value(index, position, value, V, X, mask)
            sources = {model.output_net[index]: faulty}
        saved = model.propagate(V, X, mask, sources)
        try:
            return self._observe(saved)
        finally:
            model.restore(V, X, saved)

    def _observe(self, saved):
        model = self.model
        V, X, mask = self.V, self.X, self.mask
        detected = 0
        flops = set()
        for net in saved:
            flops.update(model.net_flops[net])
            for gate in model.net_gates[net]:
                flops.update(model.gate_flops[gate])
            if (self.observe_outputs and model.net_outputs[net]) or \
                    (self.observe_macros and model.net_macros[net]):
                good_one, good_zero = pair(saved[net][0], saved[net][1], mask)
                faulty_one, faulty_zero = pair(V[net], X[net], mask)
                detected |= (good_one & faulty_zero) | (good_zero & faulty_one)
        for flop in flops:
            clocked = self.domains.get(model.flop_domain[flop], 0)
            faulty = model.flop_next(flop, V, X, mask, clocked, self.states)
            detected |= self._flop_difference(flop, faulty)
        return detected


class ResetFrame:
    """Good machine of a block of reset patterns: a cycle with the pattern's
    reset port at 0 and no clock, then a cycle with it back at 1. Every
    flop whose reset pin evaluates to 0 is cleared, repeated until the
    states are stable."""

    STEPS = 16

    def __init__(self, model, states, asserted, mask):
        """asserted: reset port -> patterns that assert it."""
        self.model = model
        self.mask = mask
        self.cycles = []
        state = {flop: states[flop] & mask for flop in model.chain_flops}
        for cycle in (0, 1):
            free = {port: (mask ^ asserted.get(port, 0)) if cycle == 0 else mask for port in model.resets}
            ports = model.port_values(mask, free)
            steps = []
            for _ in range(self.STEPS):
                V, X = model.evaluate(ports, state, mask)
                following = self._clear(state, V, X)
                steps.append((V, X, state))
                if following == state:
                    break
                state = following
            else:
                raise ValueError("reset cycle does not settle")
            self.cycles.append(steps)
        self.final = state

    def _clear(self, state, V, X):
        model = self.model
        result = {}
        for flop in model.chain_flops:
            net = model.flop_pins[flop]["RESET_B"]
            if X[net] & state[flop]:
                raise ValueError("unknown reset pin at %s" % model.flat.cells[flop].name)
            result[flop] = state[flop] & V[net]
        return result

    def unload(self, flop):
        value = self.final[flop]
        return value, self.mask ^ value

    def detect(self, site):
        model = self.model
        mask = self.mask
        kind = site[0]
        if kind == "gate" or (kind == "flop" and site[2] != "RESET_B"):
            return 0
        difference = {}
        for steps in self.cycles:
            step = 0
            while True:
                V, X, good_state = steps[min(step, len(steps) - 1)]
                good_next = steps[step + 1][2] if step + 1 < len(steps) else good_state
                sources = {}
                for flop, value in difference.items():
                    sources[model.flop_pins[flop]["Q"]] = (value, 0)
                stem = branch = None
                if kind == "stem":
                    stem = site[1]
                    sources[stem] = (mask if site[2] else 0, 0)
                elif kind == "branch":
                    branch = site[1:]
                    saved = model.propagate(V, X, mask, sources)
                    faulty = model.branch_value(site[1], site[2], site[3], V, X, mask)
                    model.restore(V, X, saved)
                    sources[model.output_net[site[1]]] = faulty
                saved = model.propagate(V, X, mask, sources, stem, branch)
                affected = set(difference)
                for net in saved:
                    affected.update(model.net_flops[net])
                if kind == "flop":
                    affected.add(site[1])
                following = {}
                for flop in affected:
                    reset = V[model.flop_pins[flop]["RESET_B"]]
                    if kind == "flop" and flop == site[1]:
                        reset = mask if site[3] else 0
                    value = difference.get(flop, good_state[flop]) & reset
                    if value != good_next[flop]:
                        following[flop] = value
                model.restore(V, X, saved)
                settled = step + 1 >= len(steps) and following == difference
                difference = following
                step += 1
                if settled:
                    break
                if step > self.STEPS + len(steps):
                    raise ValueError("faulty reset cycle does not settle")
        detected = 0
        for flop, value in difference.items():
            detected |= (value ^ self.final[flop]) & mask
        return detected
