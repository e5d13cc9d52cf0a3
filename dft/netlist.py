# ============================================================================
# netlist.py : flat gate model of the routed block
# ============================================================================

import os
import pickle
import re

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = [
    os.path.join(KIT_REF, "sg13g2_sram", "lib", name + "_typ_1p20V_25C.lib")
    for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
]

# Cells without logic carry no faults
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
def parse_function(text):
    """Liberty function string to a tree of ('var', name), ('const', v),
    ('not', a), ('and', a, ...), ('or', a, ...), ('xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("cannot parse function " + text)
    return tree


def evaluate(tree, values, mask=1):
    """Value of a function tree over integers used as bit vectors of width
    given by mask (1 for a single bit)."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    if kind == "and":
        result = mask
        for term in tree[1:]:
            result &= evaluate(term, values, mask)
        return result
    if kind == "or":
        result = 0
        for term in tree[1:]:
            result |= evaluate(term, values, mask)
        return result
    if kind == "xor":
        return evaluate(tree[1], values, mask) ^ evaluate(tree[2], values, mask)
    raise ValueError(kind)


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for term in tree[1:]:
        found |= variables(term)
    return found


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class CellType:
    """kind: comb, tie, flop, gate (integrated clock gate), macro, physical"""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.flop = {}

    def __repr__(self):
        return "CellType(%s, %s)" % (self.name, self.kind)


def _groups(text, keyword):
    """Yield (name, body) of every top-level group 'keyword (name) { ... }'."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def _attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def _own_level(body):
    """The body with every nested group removed."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        library_body = next(_groups(text, "library"))[1]
        for name, body in _groups(library_body, "cell"):
            cell = CellType(name)
            for _, test_body in list(_groups(body, "test_cell")):
                body = body.replace(test_body, "")
            for group in ("pin", "bus"):
                for pin, pin_body in _groups(body, group):
                    own = _own_level(pin_body)
                    direction = _attribute(own, "direction")
                    if group == "bus":
                        width = None
                        bus_type = _attribute(own, "bus_type")
                        match = re.search(r"type\s*\(\s*\"?" + re.escape(bus_type or "")
                                          + r"\"?\s*\)\s*\{([^}]*)\}", text)
                        if match:
                            width = int(_attribute(match.group(1), "bit_width"))
                        cell.widths[pin] = width
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.append(pin)
                        function = _attribute(own, "function")
                        if function:
                            cell.functions[pin] = parse_function(function)
                    elif direction == "internal":
                        continue
            own_body = _own_level(body)
            for _, ff_body in _groups(body, "ff"):
                if cell.flop:
                    continue
                cell.kind = "flop"
                cell.flop = {
                    "clear": _attribute(ff_body, "clear"),
                    "preset": _attribute(ff_body, "preset"),
                    "clocked_on": _attribute(ff_body, "clocked_on"),
                    "next_state": parse_function(_attribute(ff_body, "next_state")),
                }
            if "clock_gating_integrated_cell" in own_body:
                cell.kind = "gate"
            elif name.startswith("RM_"):
                cell.kind = "macro"
            elif name.startswith(PHYSICAL_PREFIXES) or not cell.outputs:
                cell.kind = "physical"
            elif cell.kind == "comb" and all(tree[0] == "const" for tree in cell.functions.values()):
                cell.kind = "tie"
            cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_verilog(path):
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    modules = {}
    index = 0
    module = None

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise ValueError("%s: expected %s near %s" % (path, value, " ".join(tokens[index:index + 8])))
        index += 1

    def net_list():
        """One connection: a net, a bit of a bus, a concatenation or nothing."""
        nonlocal index
        bits = []
        if tokens[index] == ")":
            return bits
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                bits.extend(net_list())
                if tokens[index] == ",":
                    index += 1
            index += 1
            return bits
        name = tokens[index]
        index += 1
        if re.match(r"\d+'", name):
            base = name.split("'")[1][0]
            digits = name.split("'")[1][1:]
            width = int(name.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            index += 3
            return ["%s[%d]" % (name, high)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            index += 2
            if tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                    if tokens[index] not in (",", ")"):
                        module.ports.append(tokens[index])
                index += 1
            expect(";")
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            declared_range = None
            if tokens[index] == "[":
                declared_range = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index]
                    if declared_range:
                        module.ranges[name] = declared_range
                    if token != "wire":
                        module.directions[name] = token
                index += 1
            index += 1
        elif token == "assign":
            raise ValueError("%s: assign statements are not expected" % path)
        else:
            cell_type = token
            name = tokens[index + 1]
            index += 2
            expect("(")
            connections = {}
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                connections[pin] = net_list()
                expect(")")
                if tokens[index] == ",":
                    index += 1
            index += 1
            expect(";")
            module.instances.append((cell_type, name, connections))
    return modules


# ----------------------------------------------------------------------------
# Flat model
# ----------------------------------------------------------------------------
class Cell:
    __slots__ = ("index", "name", "type", "kind", "level", "pins")

    def __init__(self, index, name, cell_type, kind, level, pins):
        self.index = index
        self.name = name
        self.type = cell_type
        self.kind = kind
        self.level = level
        self.pins = pins

    def __repr__(self):
        return "Cell(%s, %s)" % (self.name, self.type)


class Flat:
    """Cells and nets of the top with every partition instance flattened.
    Cell names are hierarchical with '/' between levels (u_group2/name);
    pins map a pin name to a net index, or to a list of net indices from
    the most significant bit for a bus pin of a macro."""

    def __init__(self):
        self.nets = []
        self.net_index = {}
        self.cells = []
        self.cell_index = {}
        self.ports = {}
        self.directions = {}
        self.libcells = {}
        self.constants = {}

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.nets)
            self.nets.append(name)
        return self.net_index[name]

    def build_fanout(self):
        self.driver = [None] * len(self.nets)
        self.loads = [[] for _ in self.nets]
        for cell in self.cells:
            cell_type = self.libcells[cell.type]
            for pin, nets in cell.pins.items():
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    if net is None:
                        continue
                    if pin in cell_type.outputs:
                        if self.driver[net] is not None:
                            raise ValueError("net %s has two drivers" % self.nets[net])
                        self.driver[net] = (cell.index, pin, bit)
                    else:
                        self.loads[net].append((cell.index, pin, bit))
        for name, net in self.ports.items():
            if self.directions[name] == "input":
                self.driver[net] = ("port", name, 0)
            else:
                self.loads[net].append(("port", name, 0))


def flatten(top_path, partition_path, libcells, top="fayette_core", partition="beacon_group"):
    modules = read_verilog(top_path)
    if partition_path:
        modules.update(read_verilog(partition_path))
    flat = Flat()
    flat.libcells = libcells

    def port_bits(module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
        return [port]

    def add(module, prefix, level, binding):
        def net_of(name):
            if name in binding:
                return binding[name]
            if name.startswith("1'b"):
                return flat.net(name)
            return flat.net(prefix + name)

        for cell_type, name, connections in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                child_binding = {}
                for port in child.ports:
                    bits = port_bits(child, port)
                    nets = connections.get(port, [])
                    if nets and len(nets) != len(bits):
                        raise ValueError("%s.%s: %d bits for %d" % (name, port, len(nets), len(bits)))
                    for bit, net in zip(bits, nets):
                        child_binding[bit] = net_of(net)
                add(child, prefix + name + "/", prefix + name, child_binding)
                continue
            if cell_type not in libcells:
                raise ValueError("cell type %s of %s has no Liberty" % (cell_type, name))
            definition = libcells[cell_type]
            pins = {}
            for pin, nets in connections.items():
                if definition.widths.get(pin):
                    pins[pin] = [net_of(net) for net in nets]
                elif len(nets) == 1:
                    pins[pin] = net_of(nets[0])
                elif not nets:
                    pins[pin] = None
                else:
                    raise ValueError("%s.%s has %d bits" % (name, pin, len(nets)))
            cell = Cell(len(flat.cells), prefix + name, cell_type, definition.kind, level, pins)
            flat.cells.append(cell)
            flat.cell_index[cell.name] = cell.index

    if top not in modules and len(modules) == 1:
        top = next(iter(modules))
    top_module = modules[top]
    binding = {}
    for port in top_module.ports:
        for bit in port_bits(top_module, port):
            binding[bit] = flat.net(bit)
            flat.ports[bit] = binding[bit]
            flat.directions[bit] = top_module.directions[port]
    add(top_module, "", "", binding)
    for name, index in flat.net_index.items():
        if name.startswith("1'b"):
            flat.constants[index] = int(name[3])
    flat.build_fanout()
    return flat


# ----------------------------------------------------------------------------
# Scan chains and clocks
# ----------------------------------------------------------------------------
BUFFERS = {"A": "X"}


def _is_buffer(libcells, cell):
    definition = libcells[cell.type]
    if cell.kind != "comb" or len(definition.outputs) != 1 or len(definition.inputs) != 1:
        return None
    tree = definition.functions[definition.outputs[0]]
    if tree == ("var", definition.inputs[0]):
        return 0
    if tree == ("not", ("var", definition.inputs[0])):
        return 1
    return None


def trace_chains(flat, count=22):
    """Chain n as a list of (flop cell index, inversion from scan_in) from
    scan_in[n] to scan_out[n]; buffers and inverters between flops are
    allowed, anything else stops the trace."""
    libcells = flat.libcells
    chains = []
    for number in range(count):
        net = flat.ports["scan_in[%d]" % number]
        parity = 0
        chain = []
        seen = set()
        while True:
            targets = []
            stack = [(net, parity)]
            end = None
            while stack:
                current, current_parity = stack.pop()
                for load in flat.loads[current]:
                    if load[0] == "port":
                        if load[1] == "scan_out[%d]" % number:
                            end = current_parity
                        continue
                    cell = flat.cells[load[0]]
                    if cell.kind == "flop" and load[1] == "SCD":
                        targets.append((cell.index, current_parity))
                        continue
                    inversion = _is_buffer(libcells, cell)
                    if inversion is not None:
                        output = libcells[cell.type].outputs[0]
                        stack.append((cell.pins[output], current_parity ^ inversion))
            if end is not None and not targets:
                chains.append({"number": number, "cells": chain, "out_inversion": end})
                break
            if len(targets) != 1:
                raise ValueError("chain %d forks or ends after %d flops at %s (%d scan inputs)"
                                 % (number, len(chain), flat.nets[net], len(targets)))
            flop, parity = targets[0]
            if flop in seen:
                raise ValueError("chain %d loops" % number)
            seen.add(flop)
            chain.append((flop, parity))
            net = flat.cells[flop].pins["Q"]
    return chains


def clock_source(flat, net):
    """Clock port behind a clock net, through buffers, inverters and clock
    gates, with the gates passed on the way."""
    gates = []
    while True:
        driver = flat.driver[net]
        if driver is None:
            return None, gates
        if driver[0] == "port":
            return driver[1], gates
        cell = flat.cells[driver[0]]
        if cell.kind == "gate":
            gates.append(cell.index)
            net = cell.pins["CLK"]
            continue
        if _is_buffer(flat.libcells, cell) is not None:
            net = cell.pins[flat.libcells[cell.type].inputs[0]]
            continue
        return None, gates


# ----------------------------------------------------------------------------
# Loading with a cache
# ----------------------------------------------------------------------------
def load(top_path, partition_path=None, cache=None):
    """The flat model, from a pickle cache when it is newer than the netlists.
    Without a partition netlist the file must hold the top module alone."""
    sources = [top_path, __file__] + ([partition_path] if partition_path else [])
    if cache and os.path.exists(cache):
        stamp = os.path.getmtime(cache)
        if all(stamp >= os.path.getmtime(path) for path in sources):
            with open(cache, "rb") as handle:
                return pickle.load(handle)
    libcells = read_liberty([CELL_LIBERTY] + MACRO_LIBERTY)
    flat = flatten(top_path, partition_path, libcells)
    if cache:
        os.makedirs(os.path.dirname(cache) or ".", exist_ok=True)
        with open(cache + ".part", "wb") as handle:
            pickle.dump(flat, handle, protocol=pickle.HIGHEST_PROTOCOL)
        os.replace(cache + ".part", cache)
    return flat
