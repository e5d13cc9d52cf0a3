# ============================================================================
# faults.py : stuck-at fault list, collapsing and structural classes
# ============================================================================

import netlist
import simulate

FAULT_KINDS = ("comb", "tie", "flop", "gate")

# Reach bits of a net (domain bits are 1 << clock number)
REACH_RESET = 1 << 8
REACH_OUTPUT = 1 << 9
REACH_MACRO = 1 << 10
REACH_SCAN_OUT = 1 << 11
REACH_CLOCK = 1 << 12
DOMAIN_BITS = 0xFF

# Classes in the order of the class table
CLASSES = (
    ("detected", "detected by a pattern"),
    ("chain_scan_path", "detected by the chain test: scan path"),
    ("chain_clock_tree", "detected by the chain test: clock tree"),
    ("chain_scan_enable", "detected by the chain test: scan enable"),
    ("chain_reset", "detected by the chain test: reset"),
    ("memory_test", "detected by the memory test"),
    ("tied", "tied (constant inputs)"),
    ("unused", "unused (spare cells, open outputs)"),
    ("redundant", "redundant"),
    ("constrained", "untestable under the test constraints"),
    ("blocked_macro", "blocked by a macro"),
    ("functional_ports", "untested at the functional ports"),
    ("aborted", "aborted"),
    ("undetected", "undetected"),
)
DETECTED = ("detected", "chain_scan_path", "chain_clock_tree", "chain_scan_enable", "chain_reset",
            "memory_test")
STRUCTURAL_PRIORITY = ("tied", "unused", "chain_scan_path", "chain_clock_tree", "chain_scan_enable",
                       "chain_reset", "blocked_macro")


class FaultList:
    """Uncollapsed faults as parallel lists (cell index, pin, value), their
    equivalence classes and the structural findings."""

    def __init__(self):
        self.cell = []
        self.pin = []
        self.value = []
        self.index = {}
        self.representative = []
        self.members = {}

    def add(self, cell, pin, value):
        self.index[(cell, pin, value)] = len(self.cell)
        self.cell.append(cell)
        self.pin.append(pin)
        self.value.append(value)

    def __len__(self):
        return len(self.cell)

    def name(self, flat, fault):
        return "%s/%s sa%d" % (flat.cells[self.cell[fault]].name, self.pin[fault], self.value[fault])


# ----------------------------------------------------------------------------
# Fault list
# ----------------------------------------------------------------------------
def fault_pins(flat, cell):
    definition = flat.libcells[cell.type]
    return [pin for pin in definition.inputs + definition.outputs
            if pin in cell.pins and cell.pins[pin] is not None and not definition.widths.get(pin)]


def pin_counts(flat):
    """Connected and open pins of the cells that carry faults."""
    connected = opened = 0
    for cell in flat.cells:
        if cell.kind not in FAULT_KINDS:
            continue
        definition = flat.libcells[cell.type]
        for pin in definition.inputs + definition.outputs:
            if cell.pins.get(pin) is None:
                opened += 1
            else:
                connected += 1
    return connected, opened


def enumerate_faults(flat):
    faults = FaultList()
    for cell in flat.cells:
        if cell.kind not in FAULT_KINDS:
            continue
        for pin in fault_pins(flat, cell):
            faults.add(cell.index, pin, 0)
            faults.add(cell.index, pin, 1)
    return faults


# ----------------------------------------------------------------------------
# Collapsing
# ----------------------------------------------------------------------------
GATE_FUNCTION = ("and", ("var", "CLK"), ("or", ("var", "GATE"), ("var", "SCE")))


def _truth_table(tree, inputs, forced=None):
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    values = {}
    for k, pin in enumerate(inputs):
        column = 0
        for row in range(size):
            if (row >> k) & 1:
                column |= 1 << row
        values[pin] = column
    if forced:
        values[forced[0]] = mask if forced[1] else 0
    return netlist.evaluate(tree, values, mask)


def equivalent_pin_faults(definition, kind):
    """Groups of (pin, value) inside a cell type whose faulty functions are
    the same."""
    if kind == "comb":
        functions = {pin: definition.functions[pin] for pin in definition.outputs}
        inputs = definition.inputs
        candidates = inputs + definition.outputs
    elif kind == "flop":
        functions = {"Q": definition.flop["next_state"]}
        inputs = sorted(netlist.variables(definition.flop["next_state"]))
        candidates = list(inputs)
    elif kind == "gate":
        functions = {"GCLK": GATE_FUNCTION}
        inputs = ["CLK", "GATE", "SCE"]
        candidates = inputs + ["GCLK"]
    else:
        return []
    signatures = {}
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    for pin in candidates:
        for value in (0, 1):
            if pin in inputs:
                signature = tuple(_truth_table(functions[out], inputs, (pin, value)) for out in sorted(functions))
            else:
                signature = tuple((mask if value else 0) if out == pin else _truth_table(functions[out], inputs)
                                  for out in sorted(functions))
            signatures.setdefault(signature, []).append((pin, value))
    return [group for group in signatures.values() if len(group) > 1]


class UnionFind:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b < a:
                a, b = b, a
            self.parent[b] = a


def collapse(flat, faults):
    union = UnionFind(len(faults))
    groups_of_type = {}
    for cell in flat.cells:
        if cell.kind not in FAULT_KINDS:
            continue
        if cell.type not in groups_of_type:
            groups_of_type[cell.type] = equivalent_pin_faults(flat.libcells[cell.type], cell.kind)
        for group in groups_of_type[cell.type]:
            present = [faults.index[(cell.index, pin, value)] for pin, value in group
                       if (cell.index, pin, value) in faults.index]
            for fault in present[1:]:
                union.union(present[0], fault)

    # Fanout-free nets: the driver's output fault is its load's input fault
    for net in range(len(flat.nets)):
        driver = flat.driver[net]
        if driver is None or driver[0] == "port":
            continue
        if any(load[0] == "port" for load in flat.loads[net]):
            continue
        loads = [load for load in flat.loads[net] if flat.cells[load[0]].kind != "physical"]
        if len(loads) != 1:
            continue
        load = loads[0]
        if flat.cells[load[0]].kind not in FAULT_KINDS or flat.cells[driver[0]].kind not in FAULT_KINDS:
            continue
        for value in (0, 1):
            source = faults.index.get((driver[0], driver[1], value))
            target = faults.index.get((load[0], load[1], value))
            if source is not None and target is not None:
                union.union(source, target)

    faults.representative = [union.find(fault) for fault in range(len(faults))]
    faults.members = {}
    for fault, root in enumerate(faults.representative):
        faults.members.setdefault(root, []).append(fault)
    faults.collapsed = sorted(faults.members)


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
class Structure:
    """Constants, reach and the chain test's nets, from the netlist alone."""

    def __init__(self, flat, model):
        self.flat = flat
        self.model = model
        self.domain_bit = {port: 1 << number for number, port in enumerate(model.clocks)}
        self.constant = self._constants()
        self.reach = self._reach()
        self.always_unknown = self._always_unknown()

    def _constants(self):
        flat = self.flat
        model = self.model
        constant = {}
        for net, value in flat.constants.items():
            constant[net] = value
        for tie in model.ties:
            cell = flat.cells[tie]
            definition = flat.libcells[cell.type]
            for pin in definition.outputs:
                if cell.pins.get(pin) is not None:
                    constant[cell.pins[pin]] = definition.functions[pin][1]
        for index in model.order:
            cell = flat.cells[index]
            definition = flat.libcells[cell.type]
            values = {}
            for pin, net in zip(definition.inputs, model.inputs[index]):
                value = constant.get(net)
                values[pin] = (0, 0) if value is None else ((1, 0) if value else (0, 1))
            one, zero = simulate._dual_evaluate(definition.functions[definition.outputs[0]], values, 1)
            if one or zero:
                constant[model.output_net[index]] = one
        return constant

    def _reach(self):
        flat = self.flat
        model = self.model
        reach = [0] * len(flat.nets)
        for net in range(len(flat.nets)):
            bits = 0
            for load in flat.loads[net]:
                if load[0] == "port":
                    role = model.roles[load[1]]
                    bits |= REACH_OUTPUT if role == "output" else (REACH_SCAN_OUT if role == "scan_out" else 0)
                    continue
                cell = flat.cells[load[0]]
                if cell.kind == "flop":
                    if load[0] not in model.chain_position:
                        continue
                    if load[1] in ("D", "SCD", "SCE"):
                        bits |= self.domain_bit.get(model.flop_domain[load[0]], 0)
                    elif load[1] == "RESET_B":
                        bits |= REACH_RESET
                    elif load[1] == "CLK":
                        bits |= REACH_CLOCK
                elif cell.kind == "gate" and load[1] in ("GATE", "SCE") and model.gate_flops[load[0]]:
                    bits |= self.domain_bit.get(model.gate_domain[load[0]], 0)
                elif cell.kind == "macro":
                    bits |= REACH_MACRO
            reach[net] = bits
        for index in reversed(model.order):
            bits = reach[model.output_net[index]]
            for net in model.inputs[index]:
                reach[net] |= bits

        # Clock network, from the leaves up
        memo = {}

        def clock_reach(net):
            if net in memo:
                return memo[net]
            memo[net] = reach[net]
            bits = reach[net]
            for load in flat.loads[net]:
                if load[0] == "port":
                    continue
                cell = flat.cells[load[0]]
                if cell.kind == "gate" and load[1] == "CLK":
                    bits |= clock_reach(cell.pins["GCLK"])
                elif cell.kind == "comb" and model.clock_net[net] \
                        and netlist._is_buffer(flat.libcells, cell) is not None:
                    bits |= clock_reach(cell.pins[flat.libcells[cell.type].outputs[0]])
            memo[net] = bits
            return bits

        for net in range(len(flat.nets)):
            if model.clock_net[net]:
                reach[net] = clock_reach(net)
        return reach

    def _always_unknown(self):
        """Nets that carry a macro output through buffers alone."""
        flat = self.flat
        result = set()
        stack = []
        for macro in self.model.macros:
            stack.extend(flat.cells[macro].pins.get("A_DOUT", []))
        while stack:
            net = stack.pop()
            if net in result:
                continue
            result.add(net)
            for load in flat.loads[net]:
                if load[0] == "port":
                    continue
                cell = flat.cells[load[0]]
                if cell.kind == "comb" and netlist._is_buffer(flat.libcells, cell) is not None:
                    stack.append(cell.pins[flat.libcells[cell.type].outputs[0]])
        return result

    # ------------------------------------------------------------------------
    # Fault sites
    # ------------------------------------------------------------------------
    def fault_reach(self, cell_index, pin):
        """Reach bits of the effect of a fault on a pin."""
        flat = self.flat
        model = self.model
        cell = flat.cells[cell_index]
        definition = flat.libcells[cell.type]
        if pin in definition.outputs:
            return self.reach[cell.pins[pin]]
        if cell.kind == "comb":
            output = cell.pins.get(definition.outputs[0])
            return self.reach[output] if output is not None else 0
        if cell.kind == "flop":
            if cell_index not in model.chain_position:
                return 0
            if pin in ("D", "SCD", "SCE"):
                return self.domain_bit.get(model.flop_domain[cell_index], 0)
            return REACH_RESET if pin == "RESET_B" else REACH_CLOCK
        if cell.kind == "gate":
            if pin == "CLK":
                return self.reach[cell.pins["GCLK"]]
            return self.domain_bit.get(model.gate_domain[cell_index], 0) if model.gate_flops[cell_index] else 0
        return 0

    def clock_pin(self, cell_index, pin):
        """True for a pin of the clock network."""
        model = self.model
        cell = self.flat.cells[cell_index]
        net = cell.pins[pin]
        if cell.kind == "flop":
            return pin == "CLK"
        if cell.kind == "gate":
            return pin in ("CLK", "GCLK")
        return cell.kind == "comb" and model.clock_net[net]


# ----------------------------------------------------------------------------
# Chain test nets
# ----------------------------------------------------------------------------
def scan_path_pins(flat, model):
    """(cell, pin) on the scan path of every chain: chain flop Q and SCD
    pins and the buffers and inverters between them."""
    libcells = flat.libcells
    pins = set()
    for chain in model.chains:
        number = chain["number"]
        starts = [("port", flat.ports["scan_in[%d]" % number])]
        starts += [(flop, flat.cells[flop].pins["Q"]) for flop, _ in chain["cells"]]
        targets = [flop for flop, _ in chain["cells"]] + ["scan_out[%d]" % number]
        for (start_cell, start_net), target in zip(starts, targets):
            parent = {start_net: None}
            stack = [start_net]
            found = None
            while stack and found is None:
                net = stack.pop()
                for load in flat.loads[net]:
                    if load[0] == "port":
                        if load[1] == target:
                            found = (net, None)
                        continue
                    cell = flat.cells[load[0]]
                    if cell.kind == "flop" and load[1] == "SCD" and load[0] == target:
                        found = (net, load)
                        break
                    if netlist._is_buffer(libcells, cell) is not None:
                        output = cell.pins[libcells[cell.type].outputs[0]]
                        if output not in parent:
                            parent[output] = (net, cell)
                            stack.append(output)
            if found is None:
                raise ValueError("scan path of chain %d is broken at %s" % (number, flat.nets[start_net]))
            net, load = found
            if load is not None:
                pins.add((load[0], "SCD"))
            while parent[net] is not None:
                upstream, cell = parent[net]
                definition = libcells[cell.type]
                pins.add((cell.index, definition.outputs[0]))
                pins.add((cell.index, definition.inputs[0]))
                net = upstream
            if start_cell != "port":
                pins.add((start_cell, "Q"))
    return pins


def _source(flat, net):
    """The net behind a chain of non-inverting buffers."""
    while net is not None:
        driver = flat.driver[net]
        if driver is None or driver[0] == "port":
            return net
        cell = flat.cells[driver[0]]
        if netlist._is_buffer(flat.libcells, cell) != 0:
            return net
        net = cell.pins[flat.libcells[cell.type].inputs[0]]
    return net


def scan_enable_faults(flat, model):
    """(cell, pin, value) of the scan-enable tree that stop the shift."""
    libcells = flat.libcells

    # A flop whose D and SCD carry the same signal shifts with either value
    # of its scan enable, so a scan enable stuck at 0 there is not seen.
    def shifts_by_enable(index):
        cell = flat.cells[index]
        return index in model.chain_position and \
            _source(flat, cell.pins.get("D")) != _source(flat, cell.pins.get("SCD"))

    parity = {flat.ports["scan_en"]: 0} if "scan_en" in flat.ports else {}
    order = list(parity)
    position = 0
    tree_cells = []
    while position < len(order):
        net = order[position]
        position += 1
        for load in flat.loads[net]:
            if load[0] == "port":
                continue
            cell = flat.cells[load[0]]
            inversion = netlist._is_buffer(libcells, cell)
            if inversion is None:
                continue
            output = cell.pins[libcells[cell.type].outputs[0]]
            if output not in parity:
                parity[output] = parity[net] ^ inversion
                order.append(output)
                tree_cells.append((cell.index, net, output))

    # Tree nets that reach a chain flop's scan enable through the tree
    reaches = {}
    for net in reversed(order):
        found = any(load[0] != "port" and shifts_by_enable(load[0]) and load[1] == "SCE"
                    for load in flat.loads[net])
        for load in flat.loads[net]:
            if load[0] == "port":
                continue
            cell = flat.cells[load[0]]
            if netlist._is_buffer(libcells, cell) is not None:
                output = cell.pins[libcells[cell.type].outputs[0]]
                found = found or reaches.get(output, False)
        reaches[net] = found
    result = set()
    for net in order:
        if not reaches[net]:
            continue
        for load in flat.loads[net]:
            if load[0] != "port" and shifts_by_enable(load[0]) and load[1] == "SCE":
                if parity[net]:
                    raise ValueError("scan enable of %s is inverted" % flat.cells[load[0]].name)
                result.add((load[0], "SCE", 0))
    for index, net, output in tree_cells:
        if reaches[output]:
            definition = libcells[flat.cells[index].type]
            result.add((index, definition.inputs[0], parity[net]))
            result.add((index, definition.outputs[0], parity[output]))
    return result


def reset_tree_faults(flat, model):
    """(cell, pin, value) of the reset trees that clear chain flops in shift."""
    libcells = flat.libcells
    result = set()
    for flop in model.chain_flops:
        net = flat.cells[flop].pins["RESET_B"]
        result.add((flop, "RESET_B", 0))
        parity = 0
        while True:
            driver = flat.driver[net]
            if driver is None or driver[0] == "port":
                break
            cell = flat.cells[driver[0]]
            if cell.kind not in FAULT_KINDS:
                break
            result.add((cell.index, driver[1], parity))
            inversion = netlist._is_buffer(libcells, cell)
            if inversion is None:
                break
            net = cell.pins[libcells[cell.type].inputs[0]]
            parity ^= inversion
            result.add((cell.index, libcells[cell.type].inputs[0], parity))
    return result


# ----------------------------------------------------------------------------
# Structural classes
# ----------------------------------------------------------------------------
def structural_classes(flat, model, faults, structure):
    """Class and reason of every collapsed fault that needs no pattern, and
    the reach of every collapsed fault."""
    scan_pins = scan_path_pins(flat, model)
    enable_faults = scan_enable_faults(flat, model)
    reset_faults = reset_tree_faults(flat, model)
    found = {}
    for fault in range(len(faults)):
        cell_index = faults.cell[fault]
        pin = faults.pin[fault]
        value = faults.value[fault]
        cell = flat.cells[cell_index]
        net = cell.pins[pin]
        reach = structure.fault_reach(cell_index, pin)
        if structure.constant.get(net) == value:
            found[fault] = ("tied", "tie value")
        elif reach == 0:
            found[fault] = ("unused", "reaches no observation point")
        elif (cell_index, pin) in scan_pins:
            found[fault] = ("chain_scan_path", "scan path")
        elif structure.clock_pin(cell_index, pin):
            if reach & REACH_CLOCK:
                found[fault] = ("chain_clock_tree", "clock tree")
            elif reach & REACH_MACRO:
                found[fault] = ("blocked_macro", "macro clock")
            else:
                found[fault] = ("unused", "clock of off-chain flops")
        elif (cell_index, pin, value) in enable_faults:
            found[fault] = ("chain_scan_enable", "scan enable")
        elif (cell_index, pin, value) in reset_faults:
            found[fault] = ("chain_reset", "reset held active")
        elif net in structure.always_unknown:
            found[fault] = ("blocked_macro", "macro output")
        elif reach & ~REACH_MACRO == 0:
            if cell.kind == "tie":
                found[fault] = ("blocked_macro", "tie cell at a macro input")
            else:
                found[fault] = ("blocked_macro", "observed only at a macro input")

    classes = {}
    for root in faults.collapsed:
        best = None
        for member in faults.members[root]:
            if member in found:
                rank = STRUCTURAL_PRIORITY.index(found[member][0])
                if best is None or rank < best[0]:
                    best = (rank, found[member])
        if best is not None:
            classes[root] = best[1]
    return classes


# ----------------------------------------------------------------------------
# Sites for the simulator
# ----------------------------------------------------------------------------
def site(flat, model, faults, fault):
    """('stem', net, value), ('branch', gate, position, value),
    ('flop', flop, pin, value), ('gate', gate, pin, value) or None."""
    cell_index = faults.cell[fault]
    pin = faults.pin[fault]
    value = faults.value[fault]
    cell = flat.cells[cell_index]
    definition = flat.libcells[cell.type]
    net = cell.pins[pin]
    if pin in definition.outputs:
        if cell.kind == "gate" or model.clock_net[net]:
            return None
        return ("stem", net, value)
    if cell.kind == "comb":
        if cell_index not in model.output_net:
            return None
        return ("branch", cell_index, definition.inputs.index(pin), value)
    if cell.kind == "flop":
        if cell_index not in model.chain_position or pin not in ("D", "SCD", "SCE", "RESET_B"):
            return None
        return ("flop", cell_index, pin, value)
    if cell.kind == "gate" and pin in ("GATE", "SCE"):
        return ("gate", cell_index, pin, value)
    return None


def build(flat, model):
    faults = enumerate_faults(flat)
    collapse(flat, faults)
    structure = Structure(flat, model)
    classes = structural_classes(flat, model, faults, structure)
    return faults, structure, classes
