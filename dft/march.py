# ============================================================================
# march.py : March C- patterns for the block's macros
# ============================================================================

import argparse
import os
import pickle
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

WORDS = 256
ADDRESS_BITS = 8
SCAN_ENABLE = "scan_en"
CAPTURE_CLOCK = "clk_core"
CLOCK_PORTS = ("clk_core", "clk_host", "clk_apb")
PERIOD_NS = 40

# March C-: direction and operations of each element
MARCH = [
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
]
BACKGROUNDS = ("solid", "alternate")

# Macro pins driven by port registers or taken by output registers; every
# other macro pin must be held by a tie cell
TRACED_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DOUT")

# Elements shifted serially in validation: background 0, elements 0 and 1
SERIAL_ELEMENTS = (0, 1)
SERIAL_ADDRESSES = range(4)


class MarchError(Exception):
    pass


def background_words(background, width):
    """The 0 and 1 words of a data background at a macro's width."""
    ones = (1 << width) - 1
    if background == "solid":
        zero = 0
    else:
        zero = int("01" * (width // 2), 2)
    return zero, ones ^ zero


def operations():
    """Every March operation in pattern order."""
    result = []
    for number, background in enumerate(BACKGROUNDS):
        for element, (direction, steps) in enumerate(MARCH):
            order = range(WORDS) if direction == "up" else range(WORDS - 1, -1, -1)
            for address in order:
                for step in steps:
                    serial = (number == 0 and element in SERIAL_ELEMENTS
                              and address in SERIAL_ADDRESSES)
                    name = "bg%d M%d %s addr %d %s%s" % (number, element, " ".join(steps), address,
                                                         step, " serial" if serial else "")
                    result.append({"background": background, "element": element, "address": address,
                                   "kind": step[0], "bit": int(step[1]), "name": name,
                                   "serial": serial})
    return result


# ----------------------------------------------------------------------------
# Port tracing
# ----------------------------------------------------------------------------
def pin_bits(flat, macro, pin):
    """(bit name, net) of a macro pin, bus bits by their index."""
    nets = macro.pins.get(pin)
    if isinstance(nets, list):
        width = len(nets)
        return [("%s[%d]" % (pin, width - 1 - position), net) for position, net in enumerate(nets)]
    return [(pin, nets)]


def single_input(flat, cell):
    """Inversion of a buffer, delay cell or inverter, or None for any other
    cell."""
    definition = flat.libcells[cell.type]
    if cell.kind != "comb" or len(definition.inputs) != 1 or len(definition.outputs) != 1:
        return None
    tree = definition.functions.get(definition.outputs[0])
    if tree == ("var", definition.inputs[0]):
        return 0
    if tree == ("not", ("var", definition.inputs[0])):
        return 1
    return None


def reaches_port(flat, net, port, limit=64):
    """Inversion from an input port to net through buffers and inverters."""
    parity = 0
    for _ in range(limit):
        driver = flat.driver[net]
        if driver is None:
            return None
        if driver[0] == "port":
            return parity if driver[1] == port else None
        cell = flat.cells[driver[0]]
        inversion = single_input(flat, cell)
        if inversion is None:
            return None
        parity ^= inversion
        net = cell.pins[flat.libcells[cell.type].inputs[0]]
    return None


def scan_gate(flat, cell):
    """(enable pin, scan pin, inversion) of a two-input gate that passes its
    enable pin while scan_en is 0 and holds 0 while scan_en is 1."""
    definition = flat.libcells[cell.type]
    if cell.kind != "comb" or len(definition.inputs) != 2 or len(definition.outputs) != 1:
        return None
    tree = definition.functions[definition.outputs[0]]
    for scan_pin in definition.inputs:
        scan_inversion = reaches_port(flat, cell.pins[scan_pin], SCAN_ENABLE)
        if scan_inversion is None:
            continue
        enable_pin = [pin for pin in definition.inputs if pin != scan_pin][0]
        table = {}
        for scan in (0, 1):
            for enable in (0, 1):
                table[scan, enable] = netlist.evaluate(
                    tree, {scan_pin: scan ^ scan_inversion, enable_pin: enable})
        if table[1, 0] or table[1, 1]:
            return None
        if table[0, 0] == 0 and table[0, 1] == 1:
            return enable_pin, scan_pin, 0
        if table[0, 0] == 1 and table[0, 1] == 0:
            return enable_pin, scan_pin, 1
    return None


def trace_input(flat, macro, bit, net):
    """Register behind a macro input bit: the register, its output pin, the
    inversion from its state to the pin and the cells on the way, each as
    (cell index, input pin, output pin, inversion), register side first."""
    path = []
    parity = 0
    gate = None
    while True:
        driver = flat.driver[net]
        if driver is None:
            raise MarchError("%s %s: net %s has no driver" % (macro.name, bit, flat.nets[net]))
        if driver[0] == "port":
            raise MarchError("%s %s: driven by port %s, not by a register" % (macro.name, bit, driver[1]))
        cell = flat.cells[driver[0]]
        if cell.kind == "flop":
            inversion = {"Q": 0, "Q_N": 1}.get(driver[1])
            if inversion is None:
                raise MarchError("%s %s: register %s drives it from pin %s"
                                 % (macro.name, bit, cell.name, driver[1]))
            path.reverse()
            return {"register": cell.index, "output": driver[1], "inversion": parity ^ inversion,
                    "cells": path, "gate": gate}
        inversion = single_input(flat, cell)
        if inversion is not None:
            input_pin = flat.libcells[cell.type].inputs[0]
            path.append((cell.index, input_pin, driver[1], inversion))
            parity ^= inversion
            net = cell.pins[input_pin]
            continue
        scan = scan_gate(flat, cell) if bit == "A_MEN" and gate is None else None
        if scan:
            enable_pin, scan_pin, inversion = scan
            path.append((cell.index, enable_pin, driver[1], inversion))
            gate = {"cell": cell.index, "enable": enable_pin, "scan": scan_pin, "output": driver[1],
                    "scan_inversion": reaches_port(flat, cell.pins[scan_pin], SCAN_ENABLE)}
            parity ^= inversion
            net = cell.pins[enable_pin]
            continue
        raise MarchError("%s %s: path from its register stops at %s (%s), which is neither a buffer, "
                         "an inverter nor the scan_en gate of A_MEN"
                         % (macro.name, bit, cell.name, cell.type))


def trace_output(flat, macro, bit, net):
    """Registers whose D takes a macro output bit, each with the buffers on
    the way and the clock gates on its clock path."""
    captures = []

    def walk(current, parity, path):
        for load in flat.loads[current]:
            if load[0] == "port":
                raise MarchError("%s %s reaches port %s" % (macro.name, bit, load[1]))
            cell = flat.cells[load[0]]
            if cell.kind == "flop" and load[1] == "D":
                clock, gates = netlist.clock_source(flat, cell.pins["CLK"])
                if clock != CAPTURE_CLOCK:
                    raise MarchError("%s %s: register %s is clocked from %s, not %s"
                                     % (macro.name, bit, cell.name, clock, CAPTURE_CLOCK))
                captures.append({"register": cell.index, "inversion": parity, "cells": list(path),
                                 "gates": gates})
                continue
            inversion = single_input(flat, cell)
            if inversion is None:
                raise MarchError("%s %s reaches %s (%s) pin %s, which is neither a buffer nor a "
                                 "register D pin" % (macro.name, bit, cell.name, cell.type, load[1]))
            output = flat.libcells[cell.type].outputs[0]
            path.append((cell.index, load[1], output, inversion))
            walk(cell.pins[output], parity ^ inversion, path)
            path.pop()

    walk(net, 0, [])
    return captures


def trace_static(flat, macro, bit, net):
    """Tie cell that holds a macro pin bit, with its level."""
    driver = flat.driver[net] if net is not None else None
    if driver is None:
        raise MarchError("%s %s: pin is unconnected" % (macro.name, bit))
    if driver[0] == "port":
        raise MarchError("%s %s: driven by port %s, not by a tie cell" % (macro.name, bit, driver[1]))
    cell = flat.cells[driver[0]]
    tree = flat.libcells[cell.type].functions.get(driver[1])
    if cell.kind != "tie" or tree is None or tree[0] != "const":
        raise MarchError("%s %s: driven by %s (%s), not by a tie cell" % (macro.name, bit, cell.name,
                                                                       cell.type))
    return {"cell": cell.index, "pin": driver[1], "level": tree[1]}


def trace_macros(flat):
    macros = []
    for cell in flat.cells:
        if cell.kind != "macro":
            continue
        width = len(cell.pins["A_DIN"])
        clock, gates = netlist.clock_source(flat, cell.pins["A_CLK"])
        if clock != CAPTURE_CLOCK:
            raise MarchError("%s: A_CLK comes from %s, not %s" % (cell.name, clock, CAPTURE_CLOCK))
        if len(cell.pins["A_ADDR"]) != ADDRESS_BITS or len(cell.pins["A_DOUT"]) != width:
            raise MarchError("%s: not a %d-word macro" % (cell.name, WORDS))
        inputs = {}
        for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"):
            for bit, net in pin_bits(flat, cell, pin):
                inputs[bit] = trace_input(flat, cell, bit, net)
        if inputs["A_MEN"]["gate"] is None:
            raise MarchError("%s A_MEN: no scan_en gate on the path from its register" % cell.name)
        outputs = {}
        for bit, net in pin_bits(flat, cell, "A_DOUT"):
            outputs[int(bit[7:-1])] = trace_output(flat, cell, bit, net)
        statics = {}
        for pin in sorted(cell.pins):
            if pin in TRACED_PINS:
                continue
            for bit, net in pin_bits(flat, cell, pin):
                statics[bit] = trace_static(flat, cell, bit, net)
        macros.append({"cell": cell.index, "name": cell.name, "type": cell.type, "width": width,
                       "clock_gates": gates, "inputs": inputs, "outputs": outputs,
                       "statics": statics})
    if not macros:
        raise MarchError("the netlist holds no macro")
    return macros


# ----------------------------------------------------------------------------
# Cone evaluation
# ----------------------------------------------------------------------------
def evaluate3(tree, ones, zeros, mask):
    """Three-valued value of a function tree, each signal held as the bit
    vectors of the patterns where it is 1 and where it is 0."""
    kind = tree[0]
    if kind == "var":
        return ones[tree[1]], zeros[tree[1]]
    if kind == "const":
        return (mask, 0) if tree[1] else (0, mask)
    if kind == "not":
        high, low = evaluate3(tree[1], ones, zeros, mask)
        return low, high
    terms = [evaluate3(term, ones, zeros, mask) for term in tree[1:]]
    if kind == "and":
        high, low = mask, 0
        for term_high, term_low in terms:
            high &= term_high
            low |= term_low
        return high, low
    if kind == "or":
        high, low = 0, mask
        for term_high, term_low in terms:
            high |= term_high
            low &= term_low
        return high, low
    if kind == "xor":
        (high_a, low_a), (high_b, low_b) = terms
        return (high_a & low_b) | (low_a & high_b), (high_a & high_b) | (low_a & low_b)
    raise ValueError(kind)


class Cones:
    """Nets evaluated from flop states and held inputs over a set of
    patterns, with X where a value is unknown."""

    def __init__(self, flat, held):
        self.flat = flat
        self.held = held
        self.order = {}

    def cells(self, nets):
        """Combinational cells behind nets, inputs first."""
        flat = self.flat
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                driver = flat.driver[net]
                if driver is None or driver[0] == "port":
                    continue
                cell = flat.cells[driver[0]]
                if cell.kind not in ("comb", "tie"):
                    continue
                if expanded:
                    if cell.index not in seen:
                        seen.add(cell.index)
                        order.append(cell.index)
                    continue
                if cell.index in seen:
                    continue
                stack.append((net, True))
                for pin in flat.libcells[cell.type].inputs:
                    input_net = cell.pins.get(pin)
                    if input_net is not None:
                        stack.append((input_net, False))
        return order

    def sources(self, nets):
        """Flops whose outputs the nets depend on."""
        flat = self.flat
        found = set()
        for net in nets:
            driver = flat.driver[net]
            if driver is not None and driver[0] != "port" and flat.cells[driver[0]].kind == "flop":
                found.add(driver[0])
        for index in self.cells(nets):
            cell = flat.cells[index]
            for pin in flat.libcells[cell.type].inputs:
                net = cell.pins.get(pin)
                driver = flat.driver[net] if net is not None else None
                if driver is not None and driver[0] != "port" and flat.cells[driver[0]].kind == "flop":
                    found.add(driver[0])
        return found

    def source(self, net, states, mask, default):
        flat = self.flat
        if net in flat.constants:
            return (mask, 0) if flat.constants[net] else (0, mask)
        driver = flat.driver[net]
        if driver is None:
            return 0, 0
        if driver[0] == "port":
            value = self.held.get(driver[1])
            if value is None:
                return 0, 0
            return (mask, 0) if value else (0, mask)
        cell = flat.cells[driver[0]]
        if cell.kind == "flop":
            if cell.index in states:
                high, low = states[cell.index]
            elif cell.index in default:
                high, low = 0, mask
            else:
                high, low = 0, 0
            return (high, low) if driver[1] == "Q" else (low, high)
        return 0, 0

    def evaluate(self, nets, states, mask, default=()):
        """Values of nets: states maps a flop to its (ones, zeros), and a
        flop of default that states omits is 0."""
        flat = self.flat
        key = tuple(sorted(set(nets)))
        if key not in self.order:
            self.order[key] = self.cells(nets)
        values = {}

        def value(net):
            if net not in values:
                values[net] = self.source(net, states, mask, default)
            return values[net]

        for index in self.order[key]:
            cell = flat.cells[index]
            definition = flat.libcells[cell.type]
            ones, zeros = {}, {}
            known = True
            for pin in definition.inputs:
                net = cell.pins.get(pin)
                high, low = value(net) if net is not None else (0, 0)
                ones[pin], zeros[pin] = high, low
                known = known and (high | low) == mask
            for pin, tree in definition.functions.items():
                net = cell.pins.get(pin)
                if net is None:
                    continue
                if known:
                    high = netlist.evaluate(tree, ones, mask)
                    values[net] = (high, mask ^ high)
                else:
                    values[net] = evaluate3(tree, ones, zeros, mask)
        return {net: value(net) for net in nets}


def next_states(flat, cones, flops, states, mask, default=()):
    """States after one clk_core edge: a flop whose clock gates are open
    takes its next state, a flop whose RESET_B is 0 clears, others hold."""
    nets = []
    clocks = {}
    for index in flops:
        cell = flat.cells[index]
        clock, gates = netlist.clock_source(flat, cell.pins["CLK"])
        clocks[index] = (clock, gates)
        nets += [cell.pins[pin] for pin in ("D", "SCD", "SCE", "RESET_B")]
        for gate in gates:
            nets += [flat.cells[gate].pins["GATE"], flat.cells[gate].pins["SCE"]]
    values = cones.evaluate(nets, states, mask, default)
    result = {}
    for index in flops:
        cell = flat.cells[index]
        clock, gates = clocks[index]
        old_high, old_low = states.get(index, (0, mask) if index in default else (0, 0))
        pins = {pin: values[cell.pins[pin]] for pin in ("D", "SCD", "SCE")}
        take_high, take_low = evaluate3(flat.libcells[cell.type].flop["next_state"],
                                        {pin: pair[0] for pin, pair in pins.items()},
                                        {pin: pair[1] for pin, pair in pins.items()}, mask)
        if clock == CAPTURE_CLOCK:
            open_high, open_low = mask, 0
            for gate in gates:
                enable = values[flat.cells[gate].pins["GATE"]]
                scan = values[flat.cells[gate].pins["SCE"]]
                open_high &= enable[0] | scan[0]
                open_low |= enable[1] & scan[1]
        else:
            open_high, open_low = 0, mask
        # An unknown enable leaves a bit known only where both outcomes agree
        high = (open_high & take_high) | (open_low & old_high) | (take_high & old_high)
        low = (open_high & take_low) | (open_low & old_low) | (take_low & old_low)
        reset_high, reset_low = values[cell.pins["RESET_B"]]
        result[index] = (high & reset_high, low | reset_low)
    return result


# ----------------------------------------------------------------------------
# Read checks
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, flat):
        self.flat = flat
        count = sum(1 for name in flat.ports if name.startswith("scan_in["))
        self.chains = netlist.trace_chains(flat, count)
        self.position = {}
        for chain in self.chains:
            for position, (flop, inversion) in enumerate(chain["cells"]):
                if inversion:
                    raise MarchError("chain %d inverts before %s; the pattern format holds states"
                                     % (chain["number"], flat.cells[flop].name))
                self.position[flop] = (chain["number"], position)
        self.length = max(len(chain["cells"]) for chain in self.chains)
        held = {}
        for name, direction in flat.directions.items():
            if direction != "input":
                continue
            if name in CLOCK_PORTS:
                held[name] = None
            elif name == "test_mode" or name.startswith("rst_"):
                held[name] = 1
            else:
                held[name] = 0
        self.held = held
        self.cones = Cones(flat, held)
        self.loaded = {}
        self.macros = trace_macros(flat)
        for macro in self.macros:
            for bit, path in macro["inputs"].items():
                self.need_chain(path["register"], "%s %s" % (macro["name"], bit))
            for bit, captures in macro["outputs"].items():
                for capture in captures:
                    self.need_chain(capture["register"], "%s A_DOUT[%d]" % (macro["name"], bit))

    def need_chain(self, flop, what):
        if flop not in self.position:
            raise MarchError("%s: register %s is on no scan chain" % (what, self.flat.cells[flop].name))

    def port_registers(self):
        return {path["register"] for macro in self.macros for path in macro["inputs"].values()}

    def capture_registers(self):
        return {capture["register"] for macro in self.macros
                for captures in macro["outputs"].values() for capture in captures}


def pin_masks(operations_list, width):
    """Bit vectors over the operations of every macro pin that they load."""
    masks = {}
    for number, operation in enumerate(operations_list):
        pins, _ = operation_pins(width, operation)
        for bit, value in pins.items():
            if value:
                masks[bit] = masks.get(bit, 0) | (1 << number)
    return masks


def load_states(design, operations_list, fill, mask):
    """Loaded states over a bit vector of operations."""
    key = id(operations_list)
    if design.loaded.get("key") != key:
        states = {}
        widths = {}
        for macro in design.macros:
            width = macro["width"]
            if width not in widths:
                widths[width] = pin_masks(operations_list, width)
            for bit, path in macro["inputs"].items():
                high = widths[width].get(bit, 0)
                if path["inversion"]:
                    high ^= mask
                states[path["register"]] = (high, mask ^ high)
        design.loaded = {"key": key, "states": states, "operations": operations_list}
    states = {flop: ((mask, 0) if value else (0, mask)) for flop, value in fill.items()}
    states.update(design.loaded["states"])
    return states


def pin_bits_all(flat, macro):
    cell = flat.cells[macro["cell"]]
    bits = []
    for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"):
        bits += pin_bits(flat, cell, pin)
    return bits


def conditions(design):
    """Conditions of a read's second edge: (kind, cell name, nets)."""
    flat = design.flat
    result = []
    for macro in design.macros:
        cell = flat.cells[macro["cell"]]
        result.append(("write", macro["name"], [cell.pins["A_MEN"], cell.pins["A_WEN"]]))
    gates = set()
    for register in sorted(design.capture_registers()):
        cell = flat.cells[register]
        result.append(("reset", cell.name, [cell.pins["RESET_B"]]))
        result.append(("scan enable", cell.name, [cell.pins["SCE"]]))
        gates.update(netlist.clock_source(flat, cell.pins["CLK"])[1])
    for gate in sorted(gates):
        cell = flat.cells[gate]
        result.append(("clock gate", cell.name, [cell.pins["GATE"], cell.pins["SCE"]]))
    return result


def second_edge(design, reads, fill, nets):
    """Values of nets after the first clk_core edge of every read, as bit
    vectors over the reads."""
    flat = design.flat
    cones = design.cones
    mask = (1 << len(reads)) - 1
    states0 = load_states(design, reads, fill, mask)
    flops = cones.sources(nets)
    states1 = next_states(flat, cones, flops, states0, mask, design.position)
    return cones.evaluate(nets, states1, mask), mask


def failed(condition, values, mask):
    """Reads in which a condition does not surely hold."""
    kind, _, nets = condition
    if kind == "write":
        enable, write = values[nets[0]], values[nets[1]]
        return mask ^ (enable[1] | write[1])
    if kind == "reset":
        return mask ^ values[nets[0]][0]
    if kind == "scan enable":
        return mask ^ values[nets[0]][1]
    gate, scan = values[nets[0]], values[nets[1]]
    return mask ^ (gate[0] | scan[0])


def check_reads(design, reads, fill, selected=None):
    """Failed conditions of the reads' second edge, and the values of every
    macro pin and condition net there."""
    flat = design.flat
    selected = selected if selected is not None else conditions(design)
    nets = [net for condition in selected for net in condition[2]]
    if len(selected) > 1:
        for macro in design.macros:
            nets += [net for _, net in pin_bits_all(flat, macro)]
    values, mask = second_edge(design, reads, fill, nets)
    failures = []
    for condition in selected:
        where = failed(condition, values, mask)
        if where:
            failures.append((condition[0], condition[1], where, condition[2]))
    return failures, values, mask


def driving_flop(flat, net, limit=64):
    """(flop, inversion from its state) behind net through buffers and
    inverters, or None."""
    parity = 0
    for _ in range(limit):
        driver = flat.driver[net]
        if driver is None or driver[0] == "port":
            return None
        cell = flat.cells[driver[0]]
        if cell.kind == "flop":
            inversion = {"Q": 0, "Q_N": 1}.get(driver[1])
            return None if inversion is None else (cell.index, parity ^ inversion)
        inversion = single_input(flat, cell)
        if inversion is None:
            return None
        parity ^= inversion
        net = cell.pins[flat.libcells[cell.type].inputs[0]]
    return None


def scan_inputs(design, reads, fill):
    """SCD of every output register at the second edge of every read, as
    (ones, zeros) over the reads with macro outputs unknown. Where SCD comes
    from another output register, also the reads in which that register
    surely took its A_DOUT bit at the first edge, so that the macro model
    can supply the value."""
    flat = design.flat
    cones = design.cones
    mask = (1 << len(reads)) - 1
    takers = {}
    for number, macro in enumerate(design.macros):
        for bit, captures in macro["outputs"].items():
            for capture in captures:
                takers[capture["register"]] = (number, bit, capture["inversion"])
    scan_nets = {register: flat.cells[register].pins["SCD"] for register in takers}
    states0 = load_states(design, reads, fill, mask)
    flops = cones.sources(list(scan_nets.values()))
    states1 = next_states(flat, cones, flops, states0, mask, design.position)
    values = cones.evaluate(list(scan_nets.values()), states1, mask)

    sources = {}
    first_nets = []
    for register, net in scan_nets.items():
        found = driving_flop(flat, net)
        if found is None or found[0] not in takers:
            continue
        sources[register] = found
        cell = flat.cells[found[0]]
        first_nets += [cell.pins["SCE"], cell.pins["RESET_B"]]
        for gate in netlist.clock_source(flat, cell.pins["CLK"])[1]:
            first_nets += [flat.cells[gate].pins["GATE"], flat.cells[gate].pins["SCE"]]
    first = cones.evaluate(first_nets, states0, mask, design.position) if first_nets else {}

    result = {}
    for register, net in scan_nets.items():
        entry = {"value": values[net], "source": None, "takes": 0}
        if register in sources:
            flop, parity = sources[register]
            cell = flat.cells[flop]
            takes = first[cell.pins["SCE"]][1] & first[cell.pins["RESET_B"]][0]
            for gate in netlist.clock_source(flat, cell.pins["CLK"])[1]:
                gate_cell = flat.cells[gate]
                takes &= first[gate_cell.pins["GATE"]][0] | first[gate_cell.pins["SCE"]][0]
            macro, bit, inversion = takers[flop]
            entry.update(source=(macro, bit, inversion ^ parity), takes=takes)
        result[register] = entry
    return result


def check_first_edge(design, operations_list, fill):
    """Macro pins and macro clock gates at the first edge of every
    operation, evaluated from its loaded state through the cell functions:
    the failures as text."""
    flat = design.flat
    mask = (1 << len(operations_list)) - 1
    states = load_states(design, operations_list, fill, mask)
    nets = []
    for macro in design.macros:
        nets += [net for _, net in pin_bits_all(flat, macro)]
        for gate in macro["clock_gates"]:
            nets += [flat.cells[gate].pins["GATE"], flat.cells[gate].pins["SCE"]]
    values = design.cones.evaluate(nets, states, mask, design.position)
    problems = []
    widths = {}
    for macro in design.macros:
        width = macro["width"]
        if width not in widths:
            widths[width] = pin_masks(operations_list, width)
        for bit, net in pin_bits_all(flat, macro):
            high = widths[width].get(bit, 0)
            value, zero = values[net]
            if (value, zero) != (high, mask ^ high):
                wrong = (value ^ high) | (mask ^ (value | zero))
                problems.append("%s %s differs from the loaded operation in %d patterns"
                                % (macro["name"], bit, bin(wrong).count("1")))
        for gate in macro["clock_gates"]:
            cell = flat.cells[gate]
            if (values[cell.pins["GATE"]][0] | values[cell.pins["SCE"]][0]) != mask:
                problems.append("%s: clock gate %s is not open at the first edge"
                                % (macro["name"], cell.name))
    return problems


def condition_support(design, nets):
    """Chain flops outside the ports that nets depend on through one edge."""
    flat = design.flat
    first = design.cones.sources(nets)
    inputs = []
    for index in first:
        flop = flat.cells[index]
        inputs += [flop.pins[pin] for pin in ("D", "SCD", "SCE", "RESET_B")]
        for gate in netlist.clock_source(flat, flop.pins["CLK"])[1]:
            inputs += [flat.cells[gate].pins["GATE"], flat.cells[gate].pins["SCE"]]
    second = design.cones.sources(inputs) | first
    fixed = design.port_registers()
    return sorted(index for index in second if index not in fixed and index in design.position)


def find_fill(design, reads, log):
    """Fill of the chain flops outside the ports: 0, except where a read
    condition needs 1s, searched by weight over the small cone of each
    failed condition."""
    fill = {}
    notes = []
    for _ in range(4):
        failures = check_reads(design, reads, fill)[0]
        if not failures:
            return fill, notes
        for kind, name, where, nets in failures:
            log("read condition fails with the fill so far: %s %s in %d reads"
                % (kind, name, bin(where).count("1")))
        for kind, name, where, nets in failures:
            condition = (kind, name, nets)
            if not check_reads(design, reads, fill, [condition])[0]:
                continue
            support = condition_support(design, nets)
            if len(support) > 20:
                raise MarchError("read condition %s %s depends on %d flops, too many to search"
                                 % (kind, name, len(support)))
            solved = None
            for weight in range(1, len(support) + 1):
                for choice in combinations(support, weight):
                    trial = dict(fill)
                    trial.update({flop: 1 for flop in choice})
                    if not check_reads(design, reads, trial, [condition])[0]:
                        solved = choice
                        break
                if solved:
                    break
            if not solved:
                raise MarchError("no fill of %d flops meets read condition %s %s"
                                 % (len(support), kind, name))
            fill.update({flop: 1 for flop in solved})
            notes.append(((kind, name), [design.flat.cells[flop].name for flop in solved]))
    raise MarchError("the fill search does not settle")


def combinations(items, weight):
    if weight == 0:
        yield ()
        return
    for index in range(len(items) - weight + 1):
        for rest in combinations(items[index + 1:], weight - 1):
            yield (items[index],) + rest


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def operation_pins(width, operation):
    """Macro pin values that an operation loads at a macro width."""
    zero, one = background_words(operation["background"], width)
    word = one if operation["bit"] else zero
    pins = {"A_MEN": 1, "A_WEN": int(operation["kind"] == "w"), "A_REN": int(operation["kind"] == "r")}
    for bit in range(ADDRESS_BITS):
        pins["A_ADDR[%d]" % bit] = (operation["address"] >> bit) & 1
    data = word if operation["kind"] == "w" else 0
    for bit in range(width):
        pins["A_DIN[%d]" % bit] = (data >> bit) & 1
    return pins, word


def write_patterns(design, operations_list, fill, path, source):
    loads = {chain["number"]: bytearray(b"0" * len(chain["cells"])) for chain in design.chains}
    for flop, value in fill.items():
        chain, position = design.position[flop]
        loads[chain][position] = ord("1") if value else ord("0")
    masks = {chain["number"]: bytearray(b"X" * len(chain["cells"])) for chain in design.chains}
    contents = {macro["name"]: [None] * WORDS for macro in design.macros}
    masked = compared = 0
    with open(path + ".part", "w") as handle:
        handle.write("# generated by dft/march.py from %s\n" % source)
        handle.write("chains %d %d\n" % (len(design.chains), design.length))
        for number, operation in enumerate(operations_list):
            load = {chain: bytearray(bits) for chain, bits in loads.items()}
            unload = {chain: bytearray(bits) for chain, bits in masks.items()}
            for macro in design.macros:
                pins, word = operation_pins(macro["width"], operation)
                for bit, path_info in macro["inputs"].items():
                    chain, position = design.position[path_info["register"]]
                    load[chain][position] = 48 + (pins[bit] ^ path_info["inversion"])
                address = operation["address"]
                if operation["kind"] == "w":
                    contents[macro["name"]][address] = word
                    continue
                stored = contents[macro["name"]][address]
                if stored != word:
                    raise MarchError("%s: %s reads a word that the March did not write"
                                     % (macro["name"], operation["name"]))
                for bit, captures in macro["outputs"].items():
                    for capture in captures:
                        chain, position = design.position[capture["register"]]
                        unload[chain][position] = 48 + (((word >> bit) & 1) ^ capture["inversion"])
            captures = "clk_core" if operation["kind"] == "w" else "clk_core clk_core"
            handle.write("pattern %d memory %s\n" % (number, operation["name"]))
            for chain in sorted(load):
                handle.write("load %d %s\n" % (chain, load[chain].decode()))
            handle.write("capture %s\n" % captures)
            for chain in sorted(unload):
                bits = unload[chain]
                known = len(bits) - bits.count(b"X")
                compared += known
                masked += len(bits) - known
                handle.write("unload %d %s\n" % (chain, bits.decode()))
            handle.write("end\n")
    os.replace(path + ".part", path)
    return contents, compared, masked


def write_contents(design, contents, path, source):
    with open(path + ".part", "w") as handle:
        handle.write("# generated by dft/march.py from %s\n" % source)
        handle.write("# contents of every macro at the end of the memory test\n")
        for macro in design.macros:
            digits = (macro["width"] + 3) // 4
            handle.write("macro %s %d %d\n" % (macro["name"], WORDS, macro["width"]))
            for address, word in enumerate(contents[macro["name"]]):
                handle.write("%d %0*x\n" % (address, digits, word))
    os.replace(path + ".part", path)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def write_ports(design, path, source):
    """Every macro pin bit with its register, inversion and cells."""
    flat = design.flat
    lines = ["# generated by dft/march.py from %s" % source,
             "# input <macro> <pin> <register> <register pin> <inversion> <cells from the register>",
             "# output <macro> <pin> <register> <inversion> <buffers> <clock gates>, or unreached"]
    for macro in design.macros:
        for bit, path_info in macro["inputs"].items():
            cells = ",".join(flat.cells[entry[0]].name for entry in path_info["cells"]) or "-"
            register = flat.cells[path_info["register"]].name
            lines.append("input %s %s %s %s %d %s" % (macro["name"], bit, register, path_info["output"],
                                                      path_info["inversion"], cells))
        for bit in sorted(macro["outputs"], reverse=True):
            captures = macro["outputs"][bit]
            if not captures:
                lines.append("output %s A_DOUT[%d] unreached" % (macro["name"], bit))
            for capture in captures:
                buffers = ",".join(flat.cells[entry[0]].name for entry in capture["cells"]) or "-"
                gates = ",".join(flat.cells[gate].name for gate in capture["gates"]) or "-"
                lines.append("output %s A_DOUT[%d] %s %d %s %s" % (macro["name"], bit,
                                                                  flat.cells[capture["register"]].name,
                                                                  capture["inversion"], buffers, gates))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def test_cycles(design, operations_list):
    captures = sum(1 if operation["kind"] == "w" else 2 for operation in operations_list)
    return len(operations_list) * design.length + captures


def write_reach(design, operations_list, path, source):
    lines = ["# generated by dft/march.py from %s" % source, ""]
    lines += ["Memory test reach", "=================", ""]
    lines.append("Every macro is read through the registers that take its A_DOUT bits. A column")
    lines.append("that reaches no register is written and never compared.")
    lines.append("")
    header = "%-40s %-32s %6s %8s %10s %10s" % ("Macro", "Type", "Width", "Reached", "Unreached",
                                                 "Cells")
    lines += [header, "-" * len(header)]
    total_reached = total_unreached = 0
    unreached = []
    for macro in design.macros:
        missing = sorted((bit for bit, captures in macro["outputs"].items() if not captures),
                         reverse=True)
        reached = macro["width"] - len(missing)
        total_reached += reached * WORDS
        total_unreached += len(missing) * WORDS
        lines.append("%-40s %-32s %6d %8d %10d %10d" % (macro["name"], macro["type"], macro["width"],
                                                        reached, len(missing), len(missing) * WORDS))
        unreached += [(macro["name"], bit) for bit in missing]
    lines.append("-" * len(header))
    lines.append("%-40s %-32s %6s %8s %10s %10d" % ("Block", "", "", "", "", total_unreached))
    lines.append("")
    lines.append("Cells reached      %10d" % total_reached)
    lines.append("Cells unreached    %10d" % total_unreached)
    lines.append("")
    lines += ["Unreached columns", "-----------------", ""]
    if unreached:
        lines.append("Each column below can be reached by the observation point given, a scan")
        lines.append("flop whose D takes the macro output. It is a change of a later release.")
        lines.append("")
        header = "%-40s %-11s %6s  %s" % ("Macro", "Column", "Words", "Observation point")
        lines += [header, "-" * len(header)]
        for name, bit in unreached:
            lines.append("%-40s A_DOUT[%2d] %6d  scan flop on A_DOUT[%d] of %s"
                         % (name, bit, WORDS, bit, name))
    else:
        lines.append("none")
    lines.append("")
    cycles = test_cycles(design, operations_list)
    reads = sum(1 for operation in operations_list if operation["kind"] == "r")
    lines += ["Test time", "---------", ""]
    lines.append("Loads                %10d" % len(operations_list))
    lines.append("Writes (one capture) %10d" % (len(operations_list) - reads))
    lines.append("Reads (two captures) %10d" % reads)
    lines.append("Shift cycles a load  %10d" % design.length)
    lines.append("Cycles               %10d" % cycles)
    lines.append("Period               %10d ns" % PERIOD_NS)
    lines.append("Test time            %10.2f ms" % (cycles * PERIOD_NS * 1e-6))
    lines.append("Final unload         %10d cycles, %.3f ms" % (design.length,
                                                               design.length * PERIOD_NS * 1e-6))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total_reached, total_unreached, unreached


def write_summary(design, operations_list, fill_notes, failures, values, mask, compared, masked,
                  path, source, seconds):
    flat = design.flat
    lines = ["# generated by dft/march.py from %s" % source, ""]
    lines += ["Memory test ports", "=================", ""]
    lines.append("Register behind every macro input and the cells on the way (buffers,")
    lines.append("hold-delay cells, inverters and the scan_en gate of A_MEN).")
    lines.append("")
    header = "%-40s %-10s %-58s %4s %6s" % ("Macro", "Pin", "Register", "Inv", "Cells")
    lines += [header, "-" * len(header)]
    for macro in design.macros:
        for bit in ("A_MEN", "A_WEN", "A_REN"):
            path_info = macro["inputs"][bit]
            lines.append("%-40s %-10s %-58s %4d %6d" % (macro["name"], bit,
                                                       flat.cells[path_info["register"]].name,
                                                       path_info["inversion"], len(path_info["cells"])))
        for group in ("A_ADDR", "A_DIN"):
            bits = [path_info for bit, path_info in macro["inputs"].items() if bit.startswith(group)]
            inverted = sum(path_info["inversion"] for path_info in bits)
            lines.append("%-40s %-10s %-58s %4d %6d" % (macro["name"], group + "[*]",
                                                       "%d registers" % len(bits), inverted,
                                                       sum(len(p["cells"]) for p in bits)))
    lines.append("")
    lines.append("A_MEN of every macro is its enable register through the scan_en gate:")
    lines.append("")
    for macro in design.macros:
        path_info = macro["inputs"]["A_MEN"]
        gate = flat.cells[path_info["gate"]["cell"]]
        register = flat.cells[path_info["register"]].name
        active = 1 ^ path_info["inversion"]
        lines.append("  %s: A_MEN = 1 with %s = %d and scan_en = 0 (%s %s, %d cells)"
                     % (macro["name"], register, active, gate.type, gate.name, len(path_info["cells"])))
    lines.append("")
    lines += ["Output registers", "----------------", ""]
    header = "%-40s %8s %9s %10s  %s" % ("Macro", "Columns", "Registers", "Buffers", "Clock gates")
    lines += [header, "-" * len(header)]
    for macro in design.macros:
        captures = [capture for bit_captures in macro["outputs"].values() for capture in bit_captures]
        gates = sorted({flat.cells[gate].name for capture in captures for gate in capture["gates"]})
        columns = sum(1 for bit_captures in macro["outputs"].values() if bit_captures)
        buffers = len({cell[0] for capture in captures for cell in capture["cells"]})
        lines.append("%-40s %8d %9d %10d  %s" % (macro["name"], columns, len(captures), buffers,
                                                 " ".join(gates)))
    lines.append("")
    lines += ["Read conditions", "---------------", ""]
    reads = bin(mask).count("1")
    lines.append("Every read is evaluated from its loaded state through the functional next")
    lines.append("state of the first clk_core edge with the cell functions of the kit's Liberty.")
    lines.append("At the second edge no macro may write (A_MEN & A_WEN = 0), and every register")
    lines.append("that takes A_DOUT must be clocked (its clock gates open, RESET_B 1, SCE 0).")
    lines.append("")
    writes_excluded = 0
    second_reads = 0
    for macro in design.macros:
        cell = flat.cells[macro["cell"]]
        enable, write, read = (values[cell.pins[pin]] for pin in ("A_MEN", "A_WEN", "A_REN"))
        if (enable[1] | write[1]) == mask:
            writes_excluded += 1
        second_reads += bin(enable[0] & read[0]).count("1")
    gates = {gate for macro in design.macros for captures in macro["outputs"].values()
             for capture in captures for gate in capture["gates"]}
    lines.append("Reads checked                       %8d" % reads)
    lines.append("Macros with no write at edge 2      %8d of %d" % (writes_excluded, len(design.macros)))
    lines.append("Output registers clocked at edge 2  %8d" % len(design.capture_registers()))
    lines.append("Clock gates open at edge 2          %8d" % len(gates))
    lines.append("Macro reads at edge 2 (harmless)    %8d" % second_reads)
    lines.append("Failed conditions                   %8d" % len(failures))
    lines.append("")
    if fill_notes:
        lines.append("The zero fill fails a condition, so these chain flops are loaded at 1:")
        lines.append("")
        for (kind, name), flops in fill_notes:
            lines.append("  %s %s: %s" % (kind, name, " ".join(flops)))
    else:
        lines.append("Every chain flop outside the ports is loaded at 0.")
    lines.append("")
    lines += ["Patterns", "--------", ""]
    lines.append("Patterns             %10d" % len(operations_list))
    lines.append("Serial patterns      %10d" % sum(1 for op in operations_list if op["serial"]))
    lines.append("Compared bits        %10d" % compared)
    lines.append("Masked bits          %10d" % masked)
    lines.append("Generation time      %10.1f s" % seconds)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Plan for the macro fault simulation
# ----------------------------------------------------------------------------
def write_plan(design, operations_list, values, mask, scans, path):
    """Traces, chain positions, the macro pins of every read's second edge
    and the SCD of every output register there, as (ones, zeros) per bit
    over the reads."""
    flat = design.flat
    macros = []
    for macro in design.macros:
        cell = flat.cells[macro["cell"]]
        second = {bit: values[net] for bit, net in pin_bits_all(flat, macro)}
        inputs = {}
        for bit, path_info in macro["inputs"].items():
            inputs[bit] = dict(path_info)
            inputs[bit]["position"] = design.position[path_info["register"]]
        outputs = {}
        for bit, captures in macro["outputs"].items():
            outputs[bit] = []
            for capture in captures:
                entry = dict(capture)
                entry["position"] = design.position[capture["register"]]
                entry["scan"] = scans[capture["register"]]
                outputs[bit].append(entry)
        pin_nets = dict(pin_bits_all(flat, macro))
        output_nets = {int(bit[7:-1]): net for bit, net in pin_bits(flat, cell, "A_DOUT")}
        macros.append({"name": macro["name"], "type": macro["type"], "width": macro["width"],
                       "cell": macro["cell"], "inputs": inputs, "outputs": outputs,
                       "statics": macro["statics"], "second_edge": second, "pin_nets": pin_nets,
                       "output_nets": output_nets})
    cells = {}
    for macro in design.macros:
        for path_info in macro["inputs"].values():
            for entry in path_info["cells"] + [(path_info["register"],)]:
                cells[entry[0]] = flat.cells[entry[0]]
        for captures in macro["outputs"].values():
            for capture in captures:
                for entry in capture["cells"] + [(capture["register"],)]:
                    cells[entry[0]] = flat.cells[entry[0]]
        for tie in macro["statics"].values():
            cells[tie["cell"]] = flat.cells[tie["cell"]]
    plan = {
        "macros": macros,
        "operations": operations_list,
        "reads": [number for number, op in enumerate(operations_list) if op["kind"] == "r"],
        "mask": mask,
        "cells": {index: {"name": cell.name, "type": cell.type, "pins": cell.pins}
                  for index, cell in cells.items()},
        "loads": {},
        "libcells": {},
        "scan_enable": SCAN_ENABLE,
        "length": design.length,
    }
    for index, cell in cells.items():
        definition = flat.libcells[cell.type]
        plan["libcells"][cell.type] = {"inputs": definition.inputs, "outputs": definition.outputs,
                                       "functions": definition.functions}
        for pin, net in cell.pins.items():
            if pin in definition.outputs and not isinstance(net, list):
                plan["loads"][net] = [load for load in flat.loads[net]]
    for macro in macros:
        for net in macro["output_nets"].values():
            plan["loads"][net] = list(flat.loads[net])
    with open(path + ".part", "wb") as handle:
        pickle.dump(plan, handle, protocol=pickle.HIGHEST_PROTOCOL)
    os.replace(path + ".part", path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="March C- patterns for the block's macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cache")
    arguments = parser.parse_args()

    started = time.time()
    for path in (arguments.top, arguments.partition):
        if not os.path.isfile(path):
            sys.exit("march: FAIL, netlist %s is missing" % path)
    os.makedirs(arguments.out, exist_ok=True)
    source = "%s and %s" % (arguments.top, arguments.partition)

    def log(text):
        print("march: %s" % text, flush=True)

    flat = netlist.load(arguments.top, arguments.partition, cache=arguments.cache)
    log("netlist read in %.1f s" % (time.time() - started))
    try:
        design = Design(flat)
        log("%d macros traced, %d chains of at most %d flops"
            % (len(design.macros), len(design.chains), design.length))
        operations_list = operations()
        reads = [operation for operation in operations_list if operation["kind"] == "r"]
        fill, fill_notes = find_fill(design, reads, log)
        problems = check_first_edge(design, operations_list, fill)
        for problem in problems:
            log(problem)
        if problems:
            raise MarchError("%d macro pins do not take the loaded operation" % len(problems))
        log("every macro pin takes its operation at the first edge of %d patterns" % len(operations_list))
        failures, values, mask = check_reads(design, reads, fill)
        if failures:
            for kind, name, where, _ in failures:
                log("read condition fails: %s %s in %d reads" % (kind, name, bin(where).count("1")))
            raise MarchError("%d read conditions fail" % len(failures))
        log("read conditions hold for %d reads (%d fill flops at 1)" % (len(reads), len(fill)))
        contents, compared, masked = write_patterns(
            design, operations_list, fill, os.path.join(arguments.out, "memory.pat"), source)
        write_contents(design, contents, os.path.join(arguments.out, "memory_contents.txt"), source)
        write_ports(design, os.path.join(arguments.out, "memory_ports.txt"), source)
        reached, unreached, columns = write_reach(design, operations_list,
                                                  os.path.join(arguments.out, "memory_reach.rpt"), source)
        scans = scan_inputs(design, reads, fill)
        known = sum(1 for entry in scans.values()
                    if (entry["value"][0] | entry["value"][1] | entry["takes"]) == mask)
        taken = sum(1 for entry in scans.values() if entry["takes"])
        log("SCD of %d output registers at the second edge: %d known or from A_DOUT in every read, "
            "%d from a register that takes A_DOUT at the first edge" % (len(scans), known, taken))
        write_plan(design, operations_list, values, mask, scans,
                   os.path.join(arguments.out, "memory_plan.pkl"))
    except MarchError as error:
        sys.exit("march: FAIL, %s" % error)
    seconds = time.time() - started
    write_summary(design, operations_list, fill_notes, failures, values, mask, compared, masked,
                  os.path.join(arguments.out, "memory.rpt"), source, seconds)
    cycles = test_cycles(design, operations_list)
    log("%d patterns, %d compared and %d masked bits" % (len(operations_list), compared, masked))
    log("reach %d cells, %d unreached in %d columns" % (reached, unreached, len(columns)))
    log("test time %.2f ms at %d ns" % (cycles * PERIOD_NS * 1e-6, PERIOD_NS))
    log("PASS in %.1f s" % seconds)


if __name__ == "__main__":
    main()
