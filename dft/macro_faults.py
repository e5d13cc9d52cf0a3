# ============================================================================
# macro_faults.py : memory test through a behavioural macro model
# ============================================================================

import argparse
import os
import pickle
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macro_model
import march

WORDS = march.WORDS


# ----------------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------------
def read_patterns(path, plan):
    """Per macro and pattern: the loaded operation (pin values) and the
    expected state of every output register that the unload compares."""
    macros = plan["macros"]
    wanted = {}
    for number, macro in enumerate(macros):
        for bit, path_info in macro["inputs"].items():
            wanted.setdefault(path_info["position"][0], []).append(
                ("in", number, bit, path_info["position"][1], path_info["inversion"]))
        for bit, captures in macro["outputs"].items():
            for site, capture in enumerate(captures):
                wanted.setdefault(capture["position"][0], []).append(
                    ("out", number, (bit, site), capture["position"][1], 0))
    operations = [[] for _ in macros]
    expected = [[] for _ in macros]
    captures = []
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#") or line.startswith("chains "):
                continue
            words = line.split(" ", 2)
            if words[0] == "pattern":
                pins = [{} for _ in macros]
                compares = [{} for _ in macros]
                if int(words[1]) != len(names):
                    raise ValueError("pattern %s out of order" % words[1])
                names.append(words[2].split(" ", 1)[1].strip() if " " in words[2] else "")
            elif words[0] == "load":
                for kind, number, key, position, inversion in wanted.get(int(words[1]), ()):
                    if kind == "in":
                        pins[number][key] = (ord(words[2][position]) - 48) ^ inversion
            elif words[0] == "unload":
                for kind, number, key, position, inversion in wanted.get(int(words[1]), ()):
                    if kind == "out" and words[2][position] != "X":
                        compares[number][key] = ord(words[2][position]) - 48
            elif words[0] == "capture":
                captures.append(len(line.split()) - 1)
            elif words[0] == "end":
                for number, macro in enumerate(macros):
                    operations[number].append(pack_pins(macro, pins[number]))
                    expected[number].append(compares[number])
            else:
                raise ValueError("%s: unexpected line %s" % (path, line[:40]))
    return operations, expected, captures, names


def expectations(macro, expected):
    """Per pattern: the expected word and the mask of its compared bits in
    the macro's own terms, with the expected state of every register, or
    None where nothing is compared."""
    checks = []
    for compares in expected:
        if not compares:
            checks.append(None)
            continue
        word = mask = 0
        for (bit, site), level in compares.items():
            value = level ^ macro["outputs"][bit][site]["inversion"]
            if (mask >> bit) & 1 and ((word >> bit) & 1) != value:
                raise ValueError("%s: registers of A_DOUT[%d] expect different values"
                                 % (macro["name"], bit))
            word |= value << bit
            mask |= 1 << bit
        checks.append((word, mask, compares))
    return checks


def pack_pins(macro, pins):
    """(enable, write, read, address, data) as (value, known) pairs."""
    width = macro["width"]
    address = data = 0
    for bit in range(march.ADDRESS_BITS):
        address |= pins["A_ADDR[%d]" % bit] << bit
    for bit in range(width):
        data |= pins["A_DIN[%d]" % bit] << bit
    return ((pins["A_MEN"], 1), (pins["A_WEN"], 1), (pins["A_REN"], 1),
            (address, (1 << march.ADDRESS_BITS) - 1), (data, (1 << width) - 1))


def second_edge_pins(plan, macro):
    """The macro pins at the second edge of every read, by pattern number."""
    result = {}
    second = macro["second_edge"]
    width = macro["width"]
    for index, number in enumerate(plan["reads"]):
        def pair(bit):
            high, low = second[bit]
            return (high >> index) & 1, ((high | low) >> index) & 1

        address = address_known = data = data_known = 0
        for bit in range(march.ADDRESS_BITS):
            value, known = pair("A_ADDR[%d]" % bit)
            address |= value << bit
            address_known |= known << bit
        for bit in range(width):
            value, known = pair("A_DIN[%d]" % bit)
            data |= value << bit
            data_known |= known << bit
        result[number] = (pair("A_MEN"), pair("A_WEN"), pair("A_REN"), (address, address_known),
                          (data, data_known))
    return result


# ----------------------------------------------------------------------------
# Macro model
# ----------------------------------------------------------------------------
def core_inputs(width, statics):
    """The tied pins as the kit's core model reads them: the write mask
    (A_BM), or None where A_BIST_EN selects the BIST ports. A_DLY is not
    read at all, and the BIST ports only through that selection."""
    if statics["A_BIST_EN"]:
        return None
    return sum(statics["A_BM[%d]" % bit] << bit for bit in range(width))


def tied_levels(macro):
    return {bit: tie["level"] for bit, tie in macro["statics"].items()}


class Macro:
    """The kit's behavioural macro: a write stores the word under the A_BM
    mask (and with A_REN also drives it out), a read drives the stored word,
    and the output holds between accesses. A word is (value, known, origin):
    unknown bits of one origin are one fixed but unknown value, so that an
    unknown bit expected both 0 and 1 is a sure mismatch."""

    def __init__(self, width, plant=None, statics=None):
        self.width = width
        self.memory = [(0, 0, ("word", address)) for address in range(WORDS)]
        self.output = (0, 0, ("output",))
        self.plant = plant
        self.touched = ()
        self.full = (1 << width) - 1
        self.write_mask = self.full if statics is None else core_inputs(width, statics)

    def masked(self, old, data):
        """The word that a write of data leaves at a word holding old."""
        if self.write_mask == self.full:
            return data[0], data[1], None
        keep = self.full & ~self.write_mask
        origin = old[2] if data[1] & self.write_mask == self.write_mask else None
        return ((old[0] & keep) | (data[0] & self.write_mask),
                (old[1] & keep) | (data[1] & self.write_mask), origin)

    def store(self, address, word):
        old = self.memory[address]
        plant = self.plant
        value, known = word
        if plant:
            kind = plant["class"]
            if kind == "stuck_cell" and address == plant["word"]:
                value, known = force(value, known, plant["bit"], plant["value"])
            elif kind == "transition" and address == plant["word"]:
                if rises(old, (value, known), plant["bit"]):
                    value, known = force(value, known, plant["bit"], 0)
            elif kind == "coupling_word" and address == plant["word"]:
                if rises(old, (value, known), plant["aggressor"]):
                    value, known = force(value, known, plant["victim"], plant["value"])
            elif kind == "coupling_words" and address == plant["aggressor_word"]:
                if rises(old, (value, known), plant["bit"]):
                    victim = self.memory[plant["victim_word"]]
                    self.memory[plant["victim_word"]] = force(victim[0], victim[1], plant["bit"],
                                                              plant["value"]) + (victim[2],)
        self.memory[address] = self.masked(old, (value, known))

    def load(self, address):
        word = self.memory[address]
        plant = self.plant
        if plant and plant["class"] == "stuck_cell" and address == plant["word"]:
            return force(word[0], word[1], plant["bit"], plant["value"]) + (word[2],)
        return word

    def address(self, address):
        plant = self.plant
        if plant and plant["class"] == "address_joined" and address == plant["alias"]:
            return plant["word"]
        return address

    def edge(self, enable, write, read, address, data):
        """One A_CLK edge with pins as (value, known). An access that may or
        may not happen leaves unknown bits wherever its outcomes differ."""
        self.touched = ()
        # With A_BIST_EN at 1 the core is clocked by the tied A_BIST_CLK, so
        # it sees no edge at all and its output keeps its power-up value.
        if self.write_mask is None:
            return
        write_access = and3(enable, write)
        read_access = and3(enable, read)
        if write_access == ZERO and read_access == ZERO:
            return
        addresses = [self.address(candidate) for candidate in candidates(address)]
        self.touched = addresses
        written = None
        for candidate in addresses:
            word = self.masked(self.memory[candidate], data)
            written = word if written is None else merge(written, word)
        if write_access == ONE:
            if len(addresses) == 1:
                self.store(addresses[0], data)
            else:
                for candidate in addresses:
                    self.blur(candidate, data)
            if read_access == ONE:
                self.output = written
            elif read_access != ZERO:
                self.output = merge(self.output, written)
            return
        if write_access != ZERO:
            for candidate in addresses:
                self.blur(candidate, data)
            self.output = merge(self.output, written)
        if read_access == ONE and write_access == ZERO:
            word = self.load(addresses[0])
            for candidate in addresses[1:]:
                word = merge(word, self.load(candidate))
            self.output = word
        elif read_access != ZERO:
            for candidate in addresses:
                self.output = merge(self.output, self.load(candidate))

    def blur(self, address, data):
        old = self.memory[address]
        self.memory[address] = merge(old, self.masked(old, data))

    def dout(self):
        word = self.output
        plant = self.plant
        if plant and plant["class"] in ("stuck_output", "stuck_output_unreached"):
            return force(word[0], word[1], plant["bit"], plant["value"]) + (word[2],)
        return word


def force(value, known, bit, level):
    mask = 1 << bit
    return (value | mask) if level else (value & ~mask), known | mask


def rises(old, new, bit):
    mask = 1 << bit
    return (old[1] & mask) and not (old[0] & mask) and (new[1] & mask) and (new[0] & mask)


ZERO = (0, 1)
ONE = (1, 1)


def and3(first, second):
    """Three-valued AND of two (value, known) bits."""
    if first == ZERO or second == ZERO:
        return ZERO
    if first == ONE and second == ONE:
        return ONE
    return (0, 0)


def candidates(address):
    value, known = address
    unknown = [bit for bit in range(march.ADDRESS_BITS) if not (known >> bit) & 1]
    base = value & known
    result = []
    for choice in range(1 << len(unknown)):
        address = base
        for position, bit in enumerate(unknown):
            if (choice >> position) & 1:
                address |= 1 << bit
        result.append(address)
    return result


def merge(first, second):
    if first == second:
        return first
    known = first[1] & second[1] & ~(first[0] ^ second[0])
    return first[0] & known, known, None


# ----------------------------------------------------------------------------
# Fault effects
# ----------------------------------------------------------------------------
class Forcing:
    """Pin bits, tied pin bits and output registers that a fault holds at a
    value."""

    def __init__(self):
        self.pins = {}
        self.sites = {}
        self.statics = {}
        self.scan = None

    def empty(self):
        return not self.pins and not self.sites and not self.statics and self.scan is None

    def levels(self, macro):
        levels = tied_levels(macro)
        levels.update(self.statics)
        return levels

    def key(self, macro):
        return (tuple(sorted(self.pins.items())), tuple(sorted(self.sites.items())),
                core_inputs(macro["width"], self.levels(macro)))

    def prepare(self, macro):
        self.single = [self.pins.get(pin) for pin in ("A_MEN", "A_WEN", "A_REN")]
        self.masks = [[0, 0], [0, 0]]
        for bit, level in self.pins.items():
            if bit.startswith(("A_ADDR[", "A_DIN[")):
                slot = 0 if bit.startswith("A_ADDR[") else 1
                mask = 1 << int(bit.split("[")[1][:-1])
                self.masks[slot][0] |= mask
                if level:
                    self.masks[slot][1] |= mask
        # bits whose every register is held compare nothing through the word
        self.held = 0
        for bit, captures in macro["outputs"].items():
            if captures and all((bit, site) in self.sites for site in range(len(captures))):
                self.held |= 1 << bit

    def apply(self, pins):
        result = list(pins)
        for slot, level in enumerate(self.single):
            if level is not None:
                result[slot] = (level, 1)
        for slot, (mask, level) in zip((3, 4), self.masks):
            if mask:
                value, known = result[slot]
                result[slot] = ((value & ~mask) | level, known | mask)
        return tuple(result)


def simulate(macro, operations, checks, captures, second, forcing=None, plant=None, count=None,
             record=None):
    """Runs the memory test on one macro. Returns (first failing pattern or
    None, compared bits, unknown compared bits). A record dictionary takes
    the output before the first edge of every read."""
    model = Macro(macro["width"], plant, forcing.levels(macro) if forcing else tied_levels(macro))
    seen = {}
    unknown_bits = 0
    compared = 0
    sites = forcing.sites if forcing else {}
    held = forcing.held if forcing else 0
    count = len(operations) if count is None else count
    for number in range(count):
        pins = operations[number]
        if record is not None and captures[number] == 2:
            record[number] = model.dout()[:2]
        model.edge(*(forcing.apply(pins) if forcing else pins))
        if captures[number] != 2:
            continue
        check = checks[number]
        if check:
            word, mask, levels = check
            for key, level in sites.items():
                if key in levels and levels[key] != level:
                    return number, compared, unknown_bits
            mask &= ~held
            value, known, origin = model.dout()
            compared += bin(mask).count("1")
            if (value ^ word) & known & mask:
                return number, compared, unknown_bits
            unknown = mask & ~known
            if unknown:
                unknown_bits += bin(unknown).count("1")
                if origin is not None:
                    for bit in range(macro["width"]):
                        if (unknown >> bit) & 1:
                            symbol = (origin, bit)
                            seen[symbol] = seen.get(symbol, 0) | (1 << ((word >> bit) & 1))
                            if seen[symbol] == 3:
                                return number, compared, unknown_bits
        edge_pins = second[number]
        model.edge(*(forcing.apply(edge_pins) if forcing else edge_pins))
    return None, compared, unknown_bits


def divergence(macro, operations, captures, second, forcing):
    """Columns in which the macro's words or output ever differ from a
    model without the fault, over every edge of the memory test."""
    faulty = Macro(macro["width"], statics=forcing.levels(macro))
    golden = Macro(macro["width"], statics=tied_levels(macro))
    columns = 0

    def compare():
        difference = 0
        for address in set(faulty.touched) | set(golden.touched):
            first, second_word = faulty.memory[address], golden.memory[address]
            difference |= (first[0] ^ second_word[0]) | (first[1] ^ second_word[1])
        difference |= (faulty.output[0] ^ golden.output[0]) | (faulty.output[1] ^ golden.output[1])
        return difference

    for number, pins in enumerate(operations):
        faulty.edge(*forcing.apply(pins))
        golden.edge(*pins)
        columns |= compare()
        if captures[number] == 2:
            faulty.edge(*forcing.apply(second[number]))
            golden.edge(*second[number])
            columns |= compare()
    return columns


def undetected_reason(macro, forcing, columns):
    held = sorted(forcing.pins.items()) + sorted(forcing.statics.items())
    pins = ", ".join("%s held at %d" % (bit, level) for bit, level in held)
    pins = pins or "output registers held"
    if not columns:
        return "%s: the macro behaves as without the fault in every capture of the memory test" % pins
    reached = 0
    for bit, captures in macro["outputs"].items():
        if captures:
            reached |= 1 << bit
    if not columns & reached:
        unreached = [bit for bit in range(macro["width"]) if (columns >> bit) & 1]
        return "%s: the fault changes only columns that reach no register (A_DOUT %s)" % (
            pins, " ".join(str(bit) for bit in sorted(unreached, reverse=True)))
    return "%s: the macro's words or output differ, but no compared bit does" % pins


def fault_list(plan, macro):
    """Stuck-at faults on the pins between the macro and its registers, each
    with its forcing, or with the reason why it has none."""
    cells = plan["cells"]
    loads = plan["loads"]
    macro_cell = macro["cell"]
    width = macro["width"]
    paths = {}
    for bit, path_info in macro["inputs"].items():
        for index, input_pin, output_pin, inversion in path_info["cells"]:
            paths[index, input_pin] = (output_pin, inversion)
    gate = macro["inputs"]["A_MEN"]["gate"]
    captures = {}
    for bit, entries in macro["outputs"].items():
        for site, capture in enumerate(entries):
            captures[capture["register"]] = (bit, site)
            for index, input_pin, output_pin, inversion in capture["cells"]:
                paths[index, input_pin] = (output_pin, inversion)

    def propagate(net, level, forcing):
        for load in loads.get(net, ()):
            if load[0] == "port":
                continue
            index, pin, position = load
            if index == macro_cell:
                if pin in ("A_ADDR", "A_DIN"):
                    forcing.pins["%s[%d]" % (pin, (march.ADDRESS_BITS if pin == "A_ADDR" else width)
                                             - 1 - position)] = level
                elif pin in ("A_MEN", "A_WEN", "A_REN"):
                    forcing.pins[pin] = level
                continue
            if pin == "D" and index in captures:
                forcing.sites[captures[index]] = level
                continue
            if (index, pin) in paths:
                output_pin, inversion = paths[index, pin]
                propagate(cells[index]["pins"][output_pin], level ^ inversion, forcing)

    faults = {}

    def add(name, forcing, reason=None):
        if name not in faults:
            faults[name] = (forcing, reason)

    for bit, path_info in macro["inputs"].items():
        register = cells[path_info["register"]]
        net = register["pins"][path_info["output"]]
        for level in (0, 1):
            forcing = Forcing()
            propagate(net, level, forcing)
            add("%s/%s sa%d" % (register["name"], path_info["output"], level), forcing)
        for index, input_pin, output_pin, inversion in path_info["cells"]:
            cell = cells[index]
            for level in (0, 1):
                forcing = Forcing()
                propagate(cell["pins"][output_pin], level ^ inversion, forcing)
                add("%s/%s sa%d" % (cell["name"], input_pin, level), forcing)
                forcing = Forcing()
                propagate(cell["pins"][output_pin], level, forcing)
                add("%s/%s sa%d" % (cell["name"], output_pin, level), forcing)
    cell = cells[gate["cell"]]
    for level in (0, 1):
        name = "%s/%s sa%d" % (cell["name"], gate["scan"], level)
        if level ^ gate["scan_inversion"]:
            forcing = Forcing()
            propagate(cell["pins"][gate["output"]], 0, forcing)
            faults[name] = (forcing, None)
        else:
            faults[name] = (Forcing(), "untestable under the test constraints: scan_en is 0 in every "
                                       "capture, so the gate passes its enable as without the fault")
    for bit, entries in macro["outputs"].items():
        for site, capture in enumerate(entries):
            for index, input_pin, output_pin, inversion in capture["cells"]:
                cell = cells[index]
                for level in (0, 1):
                    forcing = Forcing()
                    propagate(cell["pins"][output_pin], level ^ inversion, forcing)
                    add("%s/%s sa%d" % (cell["name"], input_pin, level), forcing)
                    forcing = Forcing()
                    propagate(cell["pins"][output_pin], level, forcing)
                    add("%s/%s sa%d" % (cell["name"], output_pin, level), forcing)
            register = cells[capture["register"]]
            for level in (0, 1):
                forcing = Forcing()
                forcing.sites[bit, site] = level
                add("%s/D sa%d" % (register["name"], level), forcing)
            forcing = Forcing()
            forcing.scan = (bit, site)
            add("%s/SCE sa1" % register["name"], forcing)
    return faults


def tie_faults(plan, log):
    """Faults of the tie cells that hold macro pins, by macro: each tie's
    fault against its own level. A tie that also drives logic is left to
    the stuck-at patterns."""
    cells = plan["cells"]
    by_net = {}
    for number, macro in enumerate(plan["macros"]):
        for bit, tie in macro["statics"].items():
            net = cells[tie["cell"]]["pins"][tie["pin"]]
            entry = by_net.setdefault(net, {"tie": tie, "bits": []})
            entry["bits"].append((number, bit))
    faults = {}
    shared = 0
    for net, entry in sorted(by_net.items()):
        if len(plan["loads"].get(net, ())) != len(entry["bits"]):
            shared += 1
            continue
        tie = entry["tie"]
        macros = {number for number, _ in entry["bits"]}
        name = "%s/%s sa%d" % (cells[tie["cell"]]["name"], tie["pin"], 1 - tie["level"])
        if len(macros) > 1:
            raise ValueError("%s holds pins of %d macros, which the model simulates one at a time"
                             % (name, len(macros)))
        forcing = Forcing()
        for number, bit in entry["bits"]:
            forcing.statics[bit] = 1 - tie["level"]
        faults.setdefault(macros.pop(), {})[name] = (forcing, None)
    if shared:
        log("%d tie cells at macro pins also drive logic and are left to the stuck-at patterns" % shared)
    return faults


def unread_reason(forcing):
    """Reason for a tied pin that the kit's model does not read."""
    text = ", ".join("%s held at %d" % item for item in sorted(forcing.statics.items()))
    bits = sorted(forcing.statics)
    if all(bit == "A_DLY" for bit in bits):
        return "%s: the kit's model does not read A_DLY" % text
    if all(bit.startswith("A_BIST_") for bit in bits):
        return ("%s: the kit's model takes the functional ports while A_BIST_EN is 0, so the pin "
                "is never read" % text)
    return "%s: the kit's model reads the tied pins as without the fault" % text


# ----------------------------------------------------------------------------
# Output registers with SCE stuck at 1
# ----------------------------------------------------------------------------
def scan_enable_fault(plan, macro, checks, held, key):
    """The register takes SCD instead of its A_DOUT bit at the second edge.
    SCD is known from the previous chain flop's cone, or from the fault-free
    macro output that this flop took at the first edge, and an unknown SCD
    never counts. Returns (first pattern where it surely differs from the
    expected bit or None, reads with SCD unknown, reads as expected)."""
    bit, site = key
    scan = macro["outputs"][bit][site]["scan"]
    ones, zeros = scan["value"]
    source = scan["source"]
    unknown = equal = 0
    for index, number in enumerate(plan["reads"]):
        check = checks[number]
        if not check or key not in check[2]:
            continue
        if (ones >> index) & 1:
            level = 1
        elif (zeros >> index) & 1:
            level = 0
        elif source is not None and (scan["takes"] >> index) & 1:
            value, known = held[source[0]][number]
            if not (known >> source[1]) & 1:
                unknown += 1
                continue
            level = ((value >> source[1]) & 1) ^ source[2]
        else:
            unknown += 1
            continue
        if level != check[2][key]:
            return number, unknown, equal
        equal += 1
    return None, unknown, equal


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def load_test(plan_path, patterns_path):
    with open(plan_path, "rb") as handle:
        plan = pickle.load(handle)
    operations, expected, captures, names = read_patterns(patterns_path, plan)
    if len(names) != len(plan["operations"]):
        raise ValueError("%s holds %d patterns, the plan %d" % (patterns_path, len(names),
                                                                 len(plan["operations"])))
    seconds = [second_edge_pins(plan, macro) for macro in plan["macros"]]
    checks = [expectations(macro, expected[number]) for number, macro in enumerate(plan["macros"])]
    return plan, operations, checks, captures, names, seconds


def fault_free(plan, operations, checks, captures, seconds, log, held=None):
    """Every macro without a fault must match every compared bit. A held
    list takes every macro's output before the first edge of every read."""
    problems = 0
    for number, macro in enumerate(plan["macros"]):
        record = {}
        first, compared, unknown = simulate(macro, operations[number], checks[number], captures,
                                            seconds[number], record=record)
        if held is not None:
            held.append(record)
        if first is not None or unknown or not compared:
            log("FAIL fault-free %s: first mismatch %s, %d unknown of %d compared bits"
                % (macro["name"], first, unknown, compared))
            problems += 1
    return problems


GROUPS = ("port paths", "output register SCE", "tie cells")


def run_faults(arguments, log):
    started = time.time()
    plan, operations, checks, captures, names, seconds = load_test(arguments.plan, arguments.patterns)
    log("%d patterns of %d macros read in %.1f s"
        % (len(names), len(plan["macros"]), time.time() - started))
    held = []
    if fault_free(plan, operations, checks, captures, seconds, log, held):
        return 1
    log("fault-free model matches every compared bit")
    ties = tie_faults(plan, log)
    lines = []
    counts = {group: [0, 0] for group in GROUPS}
    simulations = 0
    for number, macro in enumerate(plan["macros"]):
        faults = fault_list(plan, macro)
        own_ties = ties.get(number, {})
        for name in own_ties:
            if name in faults:
                raise ValueError("%s is listed twice" % name)
        faults.update(own_ties)
        # the fault-free run above stands for every fault the model cannot see
        free = Forcing().key(macro)
        results = {free: None}
        reasons = {}
        for name in sorted(faults):
            forcing, reason = faults[name]
            group = ("tie cells" if forcing.statics else
                     "output register SCE" if forcing.scan is not None else "port paths")
            first = None
            if reason is None and forcing.scan is not None:
                first, unknown, equal = scan_enable_fault(plan, macro, checks[number], held,
                                                          forcing.scan)
                if first is None:
                    reason = ("SCE held at 1: the register takes SCD at the second edge, which is "
                              "unknown in %d reads and equals the expected bit in %d" % (unknown, equal))
            elif reason is None and forcing.empty():
                reason = "no effect on the macro pins or output registers in capture"
            elif reason is None:
                key = forcing.key(macro)
                forcing.prepare(macro)
                if key not in results:
                    results[key] = simulate(macro, operations[number], checks[number], captures,
                                            seconds[number], forcing)[0]
                    simulations += 1
                first = results[key]
                if first is None and key == free and forcing.statics:
                    reason = unread_reason(forcing)
                elif first is None:
                    if key not in reasons:
                        reasons[key] = undetected_reason(macro, forcing, divergence(
                            macro, operations[number], captures, seconds[number], forcing))
                    reason = reasons[key]
            if first is None:
                lines.append("%s undetected %s" % (name, reason))
                counts[group][1] += 1
            else:
                lines.append("%s detected %d" % (name, first))
                counts[group][0] += 1
    detected = sum(count[0] for count in counts.values())
    undetected = sum(count[1] for count in counts.values())
    seconds_taken = time.time() - started
    with open(arguments.out + ".part", "w") as handle:
        handle.write("# generated by dft/macro_faults.py from %s\n" % arguments.patterns)
        handle.write("# %d faults: %d detected, %d undetected\n" % (detected + undetected, detected,
                                                                  undetected))
        for group in GROUPS:
            handle.write("# %-20s %6d detected %6d undetected\n" % (group, counts[group][0],
                                                                    counts[group][1]))
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".part", arguments.out)
    for group in GROUPS:
        log("%s: %d detected, %d undetected" % (group, counts[group][0], counts[group][1]))
    log("%d faults: %d detected, %d undetected, %d simulations in %.1f s"
        % (detected + undetected, detected, undetected, simulations, seconds_taken))
    return 0


def selftest(arguments, log):
    """Each planted class must fail the memory test, the unreached column
    must pass and be reported untested, the fault-free model must pass, and
    the check must fail on a test that lacks the alternate background or
    carries a wrong expected bit."""
    plan, operations, checks, captures, names, seconds = load_test(arguments.plan, arguments.patterns)
    problems = fault_free(plan, operations, checks, captures, seconds, log)
    if not problems:
        log("PASS fault-free model matches every compared bit")
    index = {macro["name"]: number for number, macro in enumerate(plan["macros"])}
    solid = sum(1 for name in names if name.startswith("bg0 "))
    for plant in macro_model.PLANTS:
        number = index.get(plant["macro"])
        if number is None:
            log("FAIL %s: macro %s is not in the plan" % (plant["class"], plant["macro"]))
            problems += 1
            continue
        macro = plan["macros"][number]
        first, _, _ = simulate(macro, operations[number], checks[number], captures, seconds[number],
                               plant=plant)
        if plant.get("untested"):
            reached = bool(macro["outputs"].get(plant["bit"]))
            if first is None and not reached:
                log("PASS %s: not detected, untested because A_DOUT[%d] of %s reaches no register"
                    % (plant["class"], plant["bit"], plant["macro"]))
            else:
                log("FAIL %s: expected to pass as untested, first mismatch %s" % (plant["class"], first))
                problems += 1
            continue
        if first is None:
            log("FAIL %s: %s not detected" % (plant["class"], plant["text"]))
            problems += 1
        else:
            log("PASS %s: detected by pattern %d (%s)" % (plant["class"], first, names[first]))
        if plant["class"] == "coupling_word":
            single, _, _ = simulate(macro, operations[number], checks[number], captures, seconds[number],
                                    plant=plant, count=solid)
            if single is None:
                log("PASS %s: the solid background alone misses it, as expected" % plant["class"])
            else:
                log("FAIL %s: the solid background alone detects it by pattern %d"
                    % (plant["class"], single))
                problems += 1

    # bad input: one expected bit of the last read flipped
    number = 0
    macro = plan["macros"][number]
    last = max(pattern for pattern in range(len(names)) if checks[number][pattern])
    flipped = list(checks[number])
    word, mask, levels = flipped[last]
    bit = (mask & -mask).bit_length() - 1
    flipped[last] = (word ^ (1 << bit), mask, levels)
    first, _, _ = simulate(macro, operations[number], flipped, captures, seconds[number])
    if first == last:
        log("PASS bad input: a flipped expected bit of pattern %d fails the fault-free model" % last)
    else:
        log("FAIL bad input: a flipped expected bit of pattern %d gives %s" % (last, first))
        problems += 1
    log("%s, %d problems" % ("PASS" if not problems else "FAIL", problems))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="memory test through a behavioural macro model")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    for path in (arguments.plan, arguments.patterns):
        if not os.path.isfile(path):
            sys.exit("macro_faults: FAIL, %s is missing" % path)

    def log(text):
        print("macro_faults: %s" % text, flush=True)

    try:
        if arguments.selftest:
            status = selftest(arguments, log)
        elif arguments.out:
            status = run_faults(arguments, log)
        else:
            sys.exit("macro_faults: FAIL, give --out or --selftest")
    except (OSError, ValueError, KeyError) as error:
        sys.exit("macro_faults: FAIL, %s" % error)
    if status:
        sys.exit("macro_faults: FAIL")
    print("macro_faults: PASS")


if __name__ == "__main__":
    main()
