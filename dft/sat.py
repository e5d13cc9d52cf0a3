# ============================================================================
# sat.py : SAT test generation for one capture frame
# ============================================================================

import os
import sys

from pysat.solvers import Solver

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CLOCK_PORTS = ("clk_core", "clk_host", "clk_apb")
RESET_PORTS = ("rst_core_n", "rst_host_n", "rst_apb_n")
MACRO_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")

# Solver variable 1 is fixed at 1, so literal 1 is true and -1 is false
TRUE = 1
FALSE = -1

IDENTITY = (1, 0b10)
INVERSION = (1, 0b01)


# ----------------------------------------------------------------------------
# Ports of the block
# ----------------------------------------------------------------------------
def port_role(name):
    base = name.split("[")[0]
    if base in CLOCK_PORTS:
        return "clock"
    if base in RESET_PORTS:
        return "reset"
    if base in ("scan_en", "test_mode"):
        return base
    if base in ("scan_in", "scan_out"):
        return "scan"
    return "functional"


HELD = {"clock": 0, "reset": 1, "scan_en": 0, "test_mode": 1, "scan": 0, "functional": 0}


# ----------------------------------------------------------------------------
# Truth tables and their prime implicants
# ----------------------------------------------------------------------------
_TABLES = {}


def truth_table(tree, names):
    """Function of named inputs as (input count, bit mask over minterms);
    input i is bit i of a minterm."""
    cache_key = (tree, tuple(names))
    if cache_key in _TABLES:
        return _TABLES[cache_key]
    table = 0
    for minterm in range(1 << len(names)):
        values = {name: (minterm >> i) & 1 for i, name in enumerate(names)}
        if netlist.evaluate(tree, values):
            table |= 1 << minterm
    _TABLES[cache_key] = len(names), table
    return _TABLES[cache_key]


def complement(key):
    count, table = key
    return count, table ^ ((1 << (1 << count)) - 1)


_PRIMES = {}


def primes(key):
    """Prime implicants as (care mask, values) cubes, sorted."""
    if key in _PRIMES:
        return _PRIMES[key]
    count, table = key
    implicants = set()
    for mask in range(1 << count):
        value = mask
        while True:
            if all(table >> minterm & 1 for minterm in range(1 << count) if minterm & mask == value):
                implicants.add((mask, value))
            if value == 0:
                break
            value = (value - 1) & mask
    result = []
    for mask, value in implicants:
        bits = [bit for bit in range(count) if mask >> bit & 1]
        if not any((mask & ~(1 << bit), value & ~(1 << bit)) in implicants for bit in bits):
            result.append((mask, value))
    result.sort()
    _PRIMES[key] = result
    return result


_RECIPES = {}


def recipe(key, signature):
    """CNF recipe of a function whose inputs are constants (0, 1) or solver
    variables (slot, inverted). Result: ('const', v), ('alias', slot,
    inverted) or ('clauses', [[(slot or -1 for the output, sign), ...]])."""
    cache_key = (key, signature)
    if cache_key in _RECIPES:
        return _RECIPES[cache_key]
    count, table = key
    slots = 1 + max([entry[0] for entry in signature if isinstance(entry, tuple)] + [-1])
    restricted = 0
    for assignment in range(1 << slots):
        minterm = 0
        for position, entry in enumerate(signature):
            if isinstance(entry, tuple):
                bit = ((assignment >> entry[0]) & 1) ^ entry[1]
            else:
                bit = entry
            minterm |= bit << position
        if table >> minterm & 1:
            restricted |= 1 << assignment

    # drop slots that the function ignores
    used = []
    for slot in range(slots):
        low = high = 0
        for assignment in range(1 << slots):
            if not assignment >> slot & 1:
                low |= (restricted >> assignment & 1) << assignment
                high |= (restricted >> (assignment | 1 << slot) & 1) << assignment
        if low != high:
            used.append(slot)
    projected = 0
    for assignment in range(1 << len(used)):
        spread = 0
        for index, slot in enumerate(used):
            spread |= ((assignment >> index) & 1) << slot
        if restricted >> spread & 1:
            projected |= 1 << assignment
    reduced = (len(used), projected)

    if not used:
        result = ("const", projected & 1)
    elif reduced == IDENTITY:
        result = ("alias", used[0], False)
    elif reduced == INVERSION:
        result = ("alias", used[0], True)
    else:
        clauses = []
        for sign, cubes in ((1, primes(reduced)), (-1, primes(complement(reduced)))):
            for mask, value in cubes:
                clause = [(-1, sign)]
                for index, slot in enumerate(used):
                    if mask >> index & 1:
                        clause.append((slot, -1 if value >> index & 1 else 1))
                clauses.append(clause)
        result = ("clauses", clauses)
    _RECIPES[cache_key] = result
    return result


_FORCING = {}


def forcing_sets(key, minterm, allowed):
    """Inclusion-minimal input subsets within allowed whose values in
    minterm fix the function's output."""
    cache_key = (key, minterm, allowed)
    if cache_key in _FORCING:
        return _FORCING[cache_key]
    count, table = key
    target = table >> minterm & 1
    found = []
    subsets = [subset for subset in range(1 << count) if subset & allowed == subset]
    subsets.sort(key=lambda subset: (bin(subset).count("1"), subset))
    for subset in subsets:
        if any(subset & known == known for known in found):
            continue
        fixed = minterm & subset
        if all((table >> other & 1) == target
               for other in range(1 << count) if other & subset == fixed):
            found.append(subset)
    _FORCING[cache_key] = found
    return found


# ----------------------------------------------------------------------------
# Frame solver
# ----------------------------------------------------------------------------
class FrameSolver:
    """Stuck-at test generation in one capture frame of the scan protocol.
    Nodes are net indices, followed by the frame's own nodes (flop states,
    clock gate enables and flop next states)."""

    def __init__(self, flat, clock="clk_core", free_functional=False, free_protocol=False,
                 macro_open=False, unknown=None, require=None, solver="cadical153"):
        self.flat = flat
        self.clock = clock
        self.pulsed = set(CLOCK_PORTS) if clock == "all" else {clock}
        if not self.pulsed <= set(CLOCK_PORTS):
            raise ValueError("unknown clock %s" % clock)
        self.free_functional = free_functional
        self.free_protocol = free_protocol
        self.macro_open = macro_open

        # Unknown values (macro outputs, off-chain flops) are three-valued X
        # unless the macros are opened, where they are free inputs shared by
        # the good and the faulty circuit.
        self.unknown = unknown or ("free" if macro_open else "x")
        if self.unknown not in ("x", "free"):
            raise ValueError("unknown must be 'x' or 'free'")
        self.require = dict(require or {})
        self.solver_name = solver
        self.stats = {"test": 0, "untestable": 0, "aborted": 0}
        self.status = None
        self.unknown_used = False
        self._structure()
        self.top = 1
        self.good = {}
        self.level = {}
        self.owner = [None, None]
        self.owned = {}
        self.node_clauses = {}
        self.depends = {}
        self.mapping = []
        self.assigned = []

    # ------------------------------------------------------------------------
    # Structure of the frame
    # ------------------------------------------------------------------------
    def _structure(self):
        flat = self.flat
        libcells = flat.libcells
        count = len(flat.nets)

        # port roles
        self.freed = set()
        for name, direction in flat.directions.items():
            role = port_role(name)
            if direction != "input":
                continue
            if role == "functional" and self.free_functional:
                self.freed.add(name)
            if role in ("reset", "scan_en", "test_mode") and self.free_protocol:
                self.freed.add(name)

        # clock network
        self.clock_nets = set()
        stack = [flat.ports[name] for name in CLOCK_PORTS if name in flat.ports]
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
                    output = cell.pins[libcells[cell.type].outputs[0]]
                    if output is not None:
                        stack.append(output)

        # chain flops and their clocks
        chain_count = sum(1 for name in flat.ports if name.startswith("scan_in["))
        self.chains = netlist.trace_chains(flat, chain_count)
        self.chain_flops = sorted(index for chain in self.chains for index, _ in chain["cells"])
        self.on_chain = set(self.chain_flops)

        # frame nodes
        self.node_count = count
        self.gates = {}
        self.floating = self._new_node(("unknown",))
        self.enable_node = {}
        for cell in flat.cells:
            if cell.kind != "gate":
                continue
            definition = libcells[cell.type]
            names = [pin for pin in definition.inputs if pin != "CLK"]
            tree = ("or",) + tuple(("var", pin) for pin in names)
            self.enable_node[cell.index] = self._new_node(
                ("logic", truth_table(tree, names),
                 tuple(self._pin_node(cell, pin) for pin in names),
                 tuple((cell.index, pin) for pin in names)))

        self.state_node = {}
        self.next_node = {}
        self.capture_node = {}
        for index in self.chain_flops:
            cell = flat.cells[index]
            definition = libcells[cell.type]
            if definition.flop.get("preset"):
                raise ValueError("flop %s has a preset, which the frame does not model" % cell.name)
            port, gate_cells = netlist.clock_source(flat, cell.pins["CLK"])
            pulsed = port in self.pulsed
            state = self._new_node(("state", index))
            self.state_node[index] = state
            hold = state
            if pulsed:
                ns_tree = definition.flop["next_state"]
                ns_names = [pin for pin in definition.inputs if pin in netlist.variables(ns_tree)]
                capture = self._new_node(
                    ("logic", truth_table(ns_tree, ns_names),
                     tuple(self._pin_node(cell, pin) for pin in ns_names),
                     tuple((index, pin) for pin in ns_names)))
                self.capture_node[index] = capture
                enables = [self.enable_node[gate] for gate in gate_cells]
                names = ["e%d" % i for i in range(len(enables))]
                if enables:
                    enable = self._new_node(
                        ("logic", truth_table(("and",) + tuple(("var", name) for name in names), names),
                         tuple(enables), (None,) * len(enables)))
                else:
                    enable = self._new_node(("const", 1))
                mux = ("or", ("and", ("var", "e"), ("var", "c")), ("and", ("not", ("var", "e")), ("var", "q")))
                hold = self._new_node(
                    ("logic", truth_table(mux, ["e", "c", "q"]), (enable, capture, state), (None,) * 3))
            clear_tree = netlist.parse_function(definition.flop["clear"])
            clear_names = [pin for pin in definition.inputs if pin in netlist.variables(clear_tree)]
            next_tree = ("and", ("not", clear_tree), ("var", "__hold"))
            self.next_node[index] = self._new_node(
                ("logic", truth_table(next_tree, clear_names + ["__hold"]),
                 tuple(self._pin_node(cell, pin) for pin in clear_names) + (hold,),
                 tuple((index, pin) for pin in clear_names) + (None,)))

        # fanout of the frame nodes
        self.virtual_fanout = {}
        for node, gate in self.gates.items():
            if gate[0] != "logic":
                continue
            for source in gate[2]:
                if source >= count:
                    self.virtual_fanout.setdefault(source, []).append(node)
        for node in self.virtual_fanout:
            self.virtual_fanout[node] = sorted(set(self.virtual_fanout[node]))

        # observation points
        self.observed = set(self.next_node.values())
        for name, net in flat.ports.items():
            if flat.directions[name] == "output" and port_role(name) == "functional" and self.free_functional:
                self.observed.add(net)
        if self.macro_open:
            for cell in flat.cells:
                if cell.kind != "macro":
                    continue
                for pin, nets in cell.pins.items():
                    if pin in MACRO_INPUTS:
                        for net in nets if isinstance(nets, list) else [nets]:
                            if net is not None:
                                self.observed.add(net)

        self.fanout_cache = {}
        self.off_chain_state = {}

    def _new_node(self, gate):
        node = self.node_count
        self.node_count += 1
        self.gates[node] = gate
        return node

    def _pin_node(self, cell, pin):
        net = cell.pins.get(pin)
        return self.floating if net is None else net

    def _gate(self, node):
        """('logic', function, input nodes, input sites), ('const', v),
        ('state', flop), ('port', name) or ('unknown',)."""
        gate = self.gates.get(node)
        if gate is not None:
            return gate
        flat = self.flat
        driver = flat.driver[node]
        if driver is None:
            if node in flat.constants:
                gate = ("const", flat.constants[node])
            else:
                gate = ("unknown",)
        elif driver[0] == "port":
            name = driver[1]
            if name in self.freed:
                gate = ("port", name)
            else:
                gate = ("const", HELD[port_role(name)])
        else:
            cell = flat.cells[driver[0]]
            pin = driver[1]
            definition = flat.libcells[cell.type]
            if cell.kind in ("comb", "tie"):
                names = definition.inputs
                gate = ("logic", truth_table(definition.functions[pin], names),
                        tuple(self._pin_node(cell, name) for name in names),
                        tuple((cell.index, name) for name in names))
                if not names:
                    gate = ("const", gate[1][1] & 1)
            elif cell.kind == "flop":
                function = IDENTITY if pin == "Q" else INVERSION
                state = self.state_node.get(cell.index)
                if state is None:
                    # an off-chain flop keeps one unknown state behind Q and Q_N
                    if cell.index not in self.off_chain_state:
                        self.off_chain_state[cell.index] = self._new_node(("unknown",))
                    state = self.off_chain_state[cell.index]
                gate = ("logic", function, (state,), (None,))
            elif cell.kind == "gate":
                gate = ("const", 0)
            else:
                gate = ("unknown",)
        self.gates[node] = gate
        return gate

    def _fanout(self, node):
        if node in self.fanout_cache:
            return self.fanout_cache[node]
        if node >= len(self.flat.nets):
            result = self.virtual_fanout.get(node, [])
            self.fanout_cache[node] = result
            return result
        flat = self.flat
        result = set()
        for cell_index, pin, _ in flat.loads[node]:
            if cell_index == "port":
                continue
            cell = flat.cells[cell_index]
            result.update(self._sites(cell, pin))
        result = sorted(result)
        self.fanout_cache[node] = result
        return result

    def _sites(self, cell, pin):
        """Nodes whose function reads this cell pin."""
        definition = self.flat.libcells[cell.type]
        if cell.kind == "comb":
            if pin not in definition.inputs:
                return []
            return [cell.pins[out] for out in definition.outputs if cell.pins.get(out) is not None]
        if cell.kind == "flop" and cell.index in self.on_chain:
            if pin == "CLK" or pin not in definition.inputs:
                return []
            nodes = []
            capture = self.capture_node.get(cell.index)
            if capture is not None and (cell.index, pin) in self.gates[capture][3]:
                nodes.append(capture)
            if (cell.index, pin) in self.gates[self.next_node[cell.index]][3]:
                nodes.append(self.next_node[cell.index])
            return nodes
        if cell.kind == "gate" and cell.index in self.enable_node:
            if (cell.index, pin) in self.gates[self.enable_node[cell.index]][3]:
                return [self.enable_node[cell.index]]
        return []

    # ------------------------------------------------------------------------
    # CNF
    # ------------------------------------------------------------------------
    def _instantiate(self, key, inputs, clauses, new):
        """Output (literal, unknown literal or None) of a function of input
        pairs; its clauses are appended and new() gives each new variable."""
        if any(pair[1] is not None for pair in inputs):
            return self._instantiate_ternary(key, inputs, clauses, new)
        signature = []
        slots = []
        slot_of = {}
        for literal, _ in inputs:
            if literal == TRUE:
                signature.append(1)
            elif literal == FALSE:
                signature.append(0)
            else:
                variable = abs(literal)
                if variable not in slot_of:
                    slot_of[variable] = len(slots)
                    slots.append(variable)
                signature.append((slot_of[variable], literal < 0))
        kind = recipe(key, tuple(signature))
        if kind[0] == "const":
            return (TRUE if kind[1] else FALSE), None
        if kind[0] == "alias":
            variable = slots[kind[1]]
            return (-variable if kind[2] else variable), None
        output = new()
        for template in kind[1]:
            clauses.append([sign * (output if slot < 0 else slots[slot]) for slot, sign in template])
        return output, None

    def _instantiate_ternary(self, key, inputs, clauses, new):
        """Three-valued output: known 1 where a prime implicant of the
        function is covered by known inputs, known 0 likewise for its
        complement, X otherwise."""
        count = key[0]
        groups = []
        for cubes in (primes(key), primes(complement(key))):
            terms = set()
            for mask, value in cubes:
                term = []
                alive = True
                for position in range(count):
                    if not mask >> position & 1:
                        continue
                    want = value >> position & 1
                    literal, unknown = inputs[position]
                    if unknown == TRUE:
                        alive = False
                        break
                    if unknown is None and abs(literal) == TRUE:
                        if (literal == TRUE) != bool(want):
                            alive = False
                            break
                        continue
                    term.append((position, want))
                if alive:
                    terms.add(tuple(term))
            kept = []
            for term in sorted(terms, key=lambda term: (len(term), term)):
                if not any(set(other) <= set(term) for other in kept):
                    kept.append(term)
            groups.append(kept)
        ones, zeros = groups
        if () in ones:
            return TRUE, None
        if () in zeros:
            return FALSE, None
        if not ones and not zeros:
            return FALSE, TRUE
        if len(ones) == 1 and len(zeros) == 1 and len(ones[0]) == 1 and len(zeros[0]) == 1:
            (position, want), (other, other_want) = ones[0][0], zeros[0][0]
            if position == other and other_want != want:
                literal, unknown = inputs[position]
                return (literal if want else -literal), unknown

        output = new()
        unknown_output = new()
        cover = [unknown_output]
        for sign, terms in ((1, ones), (-1, zeros)):
            for term in terms:
                chosen = new()
                cover.append(chosen)
                back = [chosen]
                for position, want in term:
                    literal, unknown = inputs[position]
                    literal = literal if want else -literal
                    clauses.append([-chosen, literal])
                    back.append(-literal)
                    if unknown is not None:
                        clauses.append([-chosen, -unknown])
                        back.append(unknown)
                clauses.append(back)
                clauses.append([-chosen, sign * output])
                clauses.append([-chosen, -unknown_output])
        clauses.append(cover)
        return output, unknown_output

    def _variable(self):
        self.top += 1
        return self.top

    def _source(self, gate):
        kind = gate[0]
        if kind == "const":
            return (TRUE if gate[1] else FALSE), None
        if kind in ("state", "port"):
            return self._variable(), None
        if self.unknown == "x":
            return FALSE, TRUE
        return self._variable(), None

    def _ensure_good(self, nodes):
        """Good circuit of the nodes' fanin, each node once per solver. A
        node keeps its own variables and clauses (literal 2v or 2v + 1 for
        variable v and its negation) and the nodes that own the variables
        its clauses read."""
        good = self.good
        level = self.level
        owner = self.owner
        stack = [node for node in nodes if node not in good]
        while stack:
            node = stack[-1]
            if node in good:
                stack.pop()
                continue
            gate = self._gate(node)
            first = self.top + 1
            if gate[0] != "logic":
                good[node] = self._source(gate)
                level[node] = 0
            else:
                missing = [source for source in gate[2] if source not in good]
                if missing:
                    stack.extend(missing)
                    continue
                clauses = []
                good[node] = self._instantiate(gate[1], [good[source] for source in gate[2]],
                                               clauses, self._variable)
                level[node] = 1 + max(level[source] for source in gate[2])
                if clauses:
                    self.node_clauses[node] = [tuple(2 * literal if literal > 0 else 1 - 2 * literal
                                                     for literal in clause) for clause in clauses]
            stack.pop()
            if self.top >= first:
                self.owned[node] = (first, self.top)
                owner.extend([node] * (self.top + 1 - first))
            if node in self.node_clauses:
                depends = set()
                for clause in self.node_clauses[node]:
                    for literal in clause:
                        depends.add(owner[literal >> 1])
                depends.discard(node)
                depends.discard(None)
                self.depends[node] = tuple(sorted(depends))

    def _localize(self, roots):
        """Clauses of the good fanin of the roots, renumbered from 2 in a
        fixed structural order (level, then node), so that a query does not
        depend on the queries before it."""
        owner = self.owner
        seen = set()
        for root in roots:
            for literal in self.good[root]:
                if literal is not None and abs(literal) != TRUE:
                    seen.add(owner[abs(literal)])
        stack = list(seen)
        depends = self.depends
        while stack:
            for source in depends.get(stack.pop(), ()):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        level = self.level
        order = sorted(seen, key=lambda node: (level[node], node))
        mapping = self.mapping
        if len(mapping) < 2 * (self.top + 1):
            mapping.extend([0] * (2 * (self.top + 1) - len(mapping)))
        mapping[2], mapping[3] = TRUE, FALSE
        top = 1
        clauses = []
        owned = self.owned
        node_clauses = self.node_clauses
        assigned = self.assigned
        for node in order:
            first, last = owned[node]
            for variable in range(first, last + 1):
                top += 1
                mapping[2 * variable] = top
                mapping[2 * variable + 1] = -top
                assigned.append(variable)
            for clause in node_clauses.get(node, ()):
                clauses.append(list(map(mapping.__getitem__, clause)))
        return clauses, top

    def _release(self):
        mapping = self.mapping
        for variable in self.assigned:
            mapping[2 * variable] = mapping[2 * variable + 1] = 0
        self.assigned = []

    def _local_pair(self, node):
        """Good (literal, unknown) of a node in the local numbering, with 0
        for a variable that the local instance does not hold."""
        mapping = self.mapping
        literal, unknown = self.good[node]
        literal = mapping[2 * literal] if literal > 0 else mapping[1 - 2 * literal]
        if unknown is not None:
            unknown = mapping[2 * unknown] if unknown > 0 else mapping[1 - 2 * unknown]
        return literal, unknown

    # ------------------------------------------------------------------------
    # Fault cone
    # ------------------------------------------------------------------------
    def _cone(self, seeds):
        """Nodes reached from the seeds that reach an observation point, in
        topological order."""
        post = []
        reach = {}
        seen = set()
        for seed in seeds:
            if seed in seen:
                continue
            seen.add(seed)
            stack = [(seed, 0)]
            while stack:
                node, position = stack[-1]
                outputs = self._fanout(node)
                if position < len(outputs):
                    stack[-1] = (node, position + 1)
                    following = outputs[position]
                    if following not in seen:
                        seen.add(following)
                        stack.append((following, 0))
                    continue
                stack.pop()
                post.append(node)
                reach[node] = node in self.observed or any(reach.get(following) for following in outputs)
        return [node for node in reversed(post) if reach[node]]

    def _fault_site(self, fault):
        """(stem node or None, branch site or None, site net)."""
        cell_index, pin, bit, value = fault
        cell = self.flat.cells[cell_index]
        if cell.kind not in ("comb", "tie", "flop", "gate"):
            raise ValueError("%s is not a logic cell" % cell.name)
        definition = self.flat.libcells[cell.type]
        if pin not in definition.inputs and pin not in definition.outputs:
            raise ValueError("%s has no pin %s" % (cell.name, pin))
        if value not in (0, 1):
            raise ValueError("stuck value must be 0 or 1")
        net = cell.pins.get(pin)
        if pin in definition.outputs:
            return net, None, net
        return None, (cell_index, pin), net

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------
    def test(self, fault, conflict_limit=None, require=None):
        """('test', cube), ('untestable', None) or ('aborted', None)."""
        result = self._test(fault, conflict_limit, require)
        self.status = result[0]
        self.stats[result[0]] += 1
        return result

    def _test(self, fault, conflict_limit, require):
        stem, branch, site_net = self._fault_site(fault)
        stuck = fault[3]
        self.unknown_used = False
        if site_net is None or site_net in self.clock_nets:
            return "untestable", None
        if branch is not None:
            seeds = self._sites(self.flat.cells[branch[0]], branch[1])
        else:
            seeds = [stem]
        order = self._cone(seeds)
        observed = [node for node in order if node in self.observed]
        if not observed:
            return "untestable", None

        wanted = self._requirements(require)
        self._ensure_good(observed + [site_net] + sorted(wanted))
        site_literal, site_unknown = self.good[site_net]
        if site_unknown == TRUE or (site_unknown is None and site_literal == (TRUE if stuck else FALSE)):
            return "untestable", None
        in_cone = set(order)
        if stem is not None:
            in_cone.discard(stem)
        sides = sorted({source for node in order if node in in_cone for source in self.gates[node][2]} - in_cone)
        try:
            clauses, top = self._localize(observed + [site_net] + sorted(wanted) + sides + order)
            return self._test_local(order, observed, seeds, stem, branch, site_net, stuck, wanted,
                                    clauses, top, conflict_limit)
        finally:
            self._release()

    def _test_local(self, order, observed, seeds, stem, branch, site_net, stuck, wanted,
                    clauses, top, conflict_limit):
        counter = [top]

        def new():
            counter[0] += 1
            return counter[0]

        good = {}

        def good_pair(node):
            pair = good.get(node)
            if pair is None:
                pair = good[node] = self._local_pair(node)
            return pair

        # faulty copy of the cone
        constant = (TRUE if stuck else FALSE), None
        faulty = {}
        seed_set = set(seeds)
        if stem is not None:
            faulty[stem] = constant
        for node in order:
            if node in faulty:
                continue
            gate = self._gate(node)
            inputs = []
            changed = False
            for position, source in enumerate(gate[2]):
                if node in seed_set and gate[3][position] == branch:
                    inputs.append(constant)
                    changed = True
                elif source in faulty:
                    inputs.append(faulty[source])
                    changed = changed or faulty[source] != good_pair(source)
                else:
                    inputs.append(good_pair(source))
            if changed:
                faulty[node] = self._instantiate(gate[1], inputs, clauses, new)
            else:
                faulty[node] = good_pair(node)

        # miter
        differences = []
        for node in observed:
            good_value, faulty_value = good_pair(node), faulty[node]
            if good_value == faulty_value or good_value[1] == TRUE or faulty_value[1] == TRUE:
                continue
            difference = new()
            differences.append((node, difference))
            clauses.append([-difference, good_value[0], faulty_value[0]])
            clauses.append([-difference, -good_value[0], -faulty_value[0]])
            for unknown in (good_value[1], faulty_value[1]):
                if unknown is not None:
                    clauses.append([-difference, -unknown])
        if not differences:
            return "untestable", None
        clauses.append([difference for _, difference in differences])
        site_literal, site_unknown = good_pair(site_net)
        clauses.append([site_literal if stuck == 0 else -site_literal])
        if site_unknown is not None:
            clauses.append([-site_unknown])
        for net in sorted(wanted):
            literal, unknown = good_pair(net)
            clauses.append([literal if wanted[net] else -literal])
            if unknown is not None:
                clauses.append([-unknown])

        model = self._solve(clauses, conflict_limit)
        if model is None:
            return "aborted", None
        if not model:
            return "untestable", None
        chosen = [node for node, difference in differences if model[difference - 1] > 0][0]
        targets = [(chosen, 0), (chosen, 1)] + [(net, 0) for net in sorted(wanted)]
        cube = self._backtrace(model, targets, good_pair, faulty, seed_set, branch, stuck)
        return "test", cube

    def justify(self, values, conflict_limit=None, require=None):
        """Cube that sets the given nets to the given values in the good
        circuit, or None (status tells untestable from aborted)."""
        self.unknown_used = False
        wanted = self._requirements(require)
        wanted.update(values)
        roots = sorted(wanted)
        self._ensure_good(roots)
        try:
            clauses, _ = self._localize(roots)
            for net in roots:
                literal, unknown = self._local_pair(net)
                clauses.append([literal if wanted[net] else -literal])
                if unknown is not None:
                    clauses.append([-unknown])
            model = self._solve(clauses, conflict_limit)
            if model is None:
                self.status = "aborted"
                return None
            if not model:
                self.status = "untestable"
                return None
            self.status = "test"
            return self._backtrace(model, [(net, 0) for net in roots], self._local_pair, {}, set(), None, None)
        finally:
            self._release()

    def _requirements(self, require):
        wanted = dict(self.require)
        wanted.update(require or {})
        return wanted

    def _solve(self, clauses, conflict_limit):
        """Model as a list, [] when unsatisfiable, None when aborted."""
        clauses.append([TRUE])
        solver = Solver(name=self.solver_name, bootstrap_with=clauses)
        try:
            if conflict_limit:
                solver.conf_budget(conflict_limit)
                outcome = solver.solve_limited()
            else:
                outcome = solver.solve()
            if outcome is None:
                return None
            return solver.get_model() if outcome else []
        finally:
            solver.delete()

    # ------------------------------------------------------------------------
    # Cube
    # ------------------------------------------------------------------------
    def _backtrace(self, model, targets, good_pair, faulty, seed_set, branch, stuck):
        """Care bits that fix the target node values whatever the other
        loaded bits and unknowns are: each gate keeps a cheapest input
        subset that forces its output."""

        def truth(literal):
            variable = abs(literal)
            return (variable <= len(model) and model[variable - 1] > 0) == (literal > 0)

        def value(pair):
            if pair[0] == 0 or pair[1] == 0:
                return None
            if pair[1] is not None and (pair[1] == TRUE or truth(pair[1])):
                return None
            return 1 if truth(pair[0]) else 0

        def mode_of(node, mode):
            return 1 if mode and node in faulty and faulty[node] != good_pair(node) else 0

        cube = {}
        required = set()
        stack = []
        for node, mode in targets:
            entry = (node, mode_of(node, mode))
            if entry not in required:
                required.add(entry)
                stack.append(entry)
        while stack:
            node, mode = stack.pop()
            pair = faulty[node] if mode else good_pair(node)
            if pair[1] is None and pair[0] in (TRUE, FALSE):
                continue
            result = value(pair)
            if result is None:
                raise RuntimeError("cube needs an unknown value at node %d" % node)
            gate = self._gate(node)
            kind = gate[0]
            if kind in ("state", "port"):
                cube[gate[1]] = result
                continue
            if kind == "unknown":
                self.unknown_used = True
                continue
            key, sources, sites = gate[1], gate[2], gate[3]
            overridden = mode and node in seed_set
            minterm = 0
            allowed = 0
            costs = []
            for position, source in enumerate(sources):
                if overridden and sites[position] == branch:
                    bit, cost = stuck, 0
                else:
                    source_mode = mode_of(source, mode)
                    source_pair = faulty[source] if source_mode else good_pair(source)
                    bit = value(source_pair)
                    if source_pair[1] is None and source_pair[0] in (TRUE, FALSE):
                        cost = 0
                    elif (source, source_mode) in required:
                        cost = 1
                    elif self._gate(source)[0] == "unknown":
                        cost = 1000
                    else:
                        cost = 2
                costs.append(cost)
                if bit is not None:
                    minterm |= bit << position
                    allowed |= 1 << position
            options = forcing_sets(key, minterm, allowed)
            if not options or (key[1] >> minterm & 1) != result:
                raise RuntimeError("model and function disagree at node %d" % node)
            best = min(options, key=lambda subset: (
                sum(cost for position, cost in enumerate(costs) if subset >> position & 1), subset))
            for position, source in enumerate(sources):
                if not best >> position & 1 or (overridden and sites[position] == branch):
                    continue
                entry = (source, mode_of(source, mode))
                if entry not in required:
                    required.add(entry)
                    stack.append(entry)
        return cube
