#!/usr/bin/env python3
# ============================================================================
# revision_nets.py : nets of a routed netlist that make the REVISION term
# ============================================================================
# The REVISION field loads at the three response_data flops through the term
#     take & ~access_write & (access_address == 1)
# ORed into each flop's old data net. This script evaluates every net of the
# register bank's access logic over all values of its inputs, from the kit's
# Liberty functions, and lists the pairs of existing nets (a, b) with
# a & ~b equal to the term, so that one spare gate makes it. It also shows
# that each old data net is 0 wherever the term is 1, so that an XOR of the
# two equals their OR. On a netlist that already holds the term, --term-net
# names that net, which must equal the term, and no pair is searched.

import argparse
import json
import re
import sys

BANK = "u_apb_regfile.u_registers"
SLAVE = "u_apb_regfile.u_slave"
BITS = (8, 9, 12)
ADDRESS_BITS = 10

# Inputs of the access logic: register outputs of the slave and the bank
INPUTS = ([f"{SLAVE}.access_address[{bit}]" for bit in range(ADDRESS_BITS)]
          + [f"{SLAVE}.access_write", f"{BANK}.u_request_sync.q",
             f"{BANK}.access_stage[0]", f"{BANK}.access_stage[1]", f"{BANK}.acknowledge"])

SEQUENTIAL = ("dfrbp", "sdfrbp", "dfbb", "slgcp", "lgcp", "dll", "dlh")



def tcl_word(value):
    """A Tcl word for a value: dicts and lists in braces, None as empty."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(str(key))} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.fullmatch(r"[\w.:/+-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"no Tcl word for {text!r}")
    return "{" + text + "}"

def liberty_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit(f"revision_nets: no cell function in {path}")
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w+)'", r"~\1", text)
    if "'" in text:
        raise ValueError(f"unread function {function}")
    return text


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        sys.exit(f"revision_nets: no kit cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True, help="the same as a Tcl dict, for the layout stage")
    parser.add_argument("--bits", type=int, nargs="+", default=list(BITS),
                        help="response_data bits whose flops are listed")
    parser.add_argument("--term-net", help="net that already makes the term")
    arguments = parser.parse_args()
    field_bits = tuple(arguments.bits)

    functions = liberty_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)

    count = len(INPUTS)
    width = 1 << count
    full = (1 << width) - 1
    values = {}
    for index, name in enumerate(INPUTS):
        table = 0
        for point in range(width):
            if (point >> index) & 1:
                table |= 1 << point
        values[name] = table

    # Every net whose cone ends at the inputs alone
    drivers = {}
    for master, name, pins in cells:
        if master not in functions:
            continue
        for pin in functions[master]:
            if pin in pins:
                drivers[pins[pin]] = (master, name)
    missing = [name for name in INPUTS if name not in drivers]
    if missing:
        sys.exit(f"revision_nets: no driver of {', '.join(missing)}")

    changed = True
    while changed:
        changed = False
        for master, name, pins in cells:
            if master not in functions or any(kind in master for kind in SEQUENTIAL):
                continue
            for pin, function in functions[master].items():
                net = pins.get(pin)
                if not net or net in values:
                    continue
                known = {}
                for variable in set(re.findall(r"[A-Za-z_]\w*", function)):
                    source = pins.get(variable)
                    if source in values:
                        known[variable] = values[source]
                    elif source == "1'b0":
                        known[variable] = 0
                    elif source == "1'b1":
                        known[variable] = full
                    else:
                        break
                else:
                    values[net] = eval(python_expression(function), {}, known) & full
                    changed = True

    def table(test):
        result = 0
        for point in range(width):
            bits = [(point >> index) & 1 for index in range(count)]
            address = sum(bits[index] << index for index in range(ADDRESS_BITS))
            write, request, stage0, stage1, acknowledge = bits[ADDRESS_BITS:]
            take = request and not acknowledge and not stage0 and not stage1
            if test(address, write, take):
                result |= 1 << point
        return result

    term = table(lambda address, write, take: take and not write and address == 1)

    names = sorted(values)
    pairs = []
    if arguments.term_net:
        if values.get(arguments.term_net) != term:
            sys.exit(f"revision_nets: {arguments.term_net} does not equal the term")
    else:
        for first in names:
            if values[first] & term != term:
                continue
            for second in names:
                if values[first] & ~values[second] & full == term:
                    pairs.append([first, second])
        if not pairs:
            sys.exit("revision_nets: no pair of nets a, b with a & ~b equal to the term")

    # The flops and their old data nets
    flops = {}
    for master, name, pins in cells:
        for bit in field_bits:
            if name.startswith(f"{BANK}.response_data[{bit}]$") and pins.get("Q") == f"{BANK}.response_data[{bit}]":
                flops[bit] = {"flop": name, "master": master, "data_net": pins.get("D")}
    if sorted(flops) != sorted(field_bits):
        sys.exit(f"revision_nets: found flops of bits {sorted(flops)}, not {list(field_bits)}")

    # Each old data net is 0 wherever the term is 1: its cone holds the
    # flop's own output and the crosspoint data as well, so this is shown on
    # the data net's gate with those inputs free, by the term's inputs alone
    # wherever they decide it
    for bit, entry in flops.items():
        entry["exclusive"] = exclusive(cells, functions, values, entry["data_net"], term, full)

    result = {
        "inputs": INPUTS,
        "term": "take & ~access_write & (access_address == 1)",
        "pairs": pairs,
        "flops": {str(bit): flops[bit] for bit in field_bits},
    }
    if arguments.term_net:
        result["term_net"] = arguments.term_net
    with open(arguments.output, "w") as stream:
        json.dump(result, stream, indent=2)
        stream.write("\n")
    with open(arguments.tcl, "w") as stream:
        stream.write(f"# generated by eco/revision_nets.py from {arguments.netlist}\n")
        stream.write(f"set revision {tcl_word(database_names(result))}\n")
    for first, second in pairs:
        print(f"revision_nets: term = {first} & ~{second}")
    if arguments.term_net:
        print(f"revision_nets: term = {arguments.term_net}")
    for bit in field_bits:
        entry = flops[bit]
        print(f"revision_nets: bit {bit} flop {entry['flop']} data net {entry['data_net']}"
              f" exclusive {entry['exclusive']}")


def database_names(result):
    """Names as the layout database writes them, brackets escaped."""
    def name(text):
        return text.replace("[", "\\[").replace("]", "\\]")
    copy = json.loads(json.dumps(result))
    copy["pairs"] = [[name(first), name(second)] for first, second in copy["pairs"]]
    for entry in copy["flops"].values():
        entry["flop"] = name(entry["flop"])
        entry["data_net"] = name(entry["data_net"])
    copy["inputs"] = [name(text) for text in copy["inputs"]]
    if "term_net" in copy:
        copy["term_net"] = name(copy["term_net"])
    return copy


def exclusive(cells, functions, values, net, term, full):
    """True if the net is 0 wherever the term is 1, whatever the nets outside
    the access logic carry: each net outside it is taken as a free variable
    in a second, wider evaluation over the term's points."""
    driving = {}
    for master, name, pins in cells:
        if master not in functions:
            continue
        for pin in functions[master]:
            if pin in pins:
                driving[pins[pin]] = (master, pins, functions[master][pin])
    # Cone of the net down to known nets or sequential outputs
    order = []
    seen = set()
    free = []

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        if name in values:
            return
        entry = driving.get(name)
        if entry is None or any(kind in entry[0] for kind in SEQUENTIAL):
            free.append(name)
            return
        master, pins, function = entry
        for variable in set(re.findall(r"[A-Za-z_]\w*", function)):
            visit(pins[variable])
        order.append(name)

    visit(net)
    if len(free) > 16:
        return False
    points = [point for point in range(full.bit_length()) if (term >> point) & 1]
    for assignment in range(1 << len(free)):
        local = {}
        for index, name in enumerate(free):
            local[name] = 1 if (assignment >> index) & 1 else 0
        for point in points:
            state = dict(local)
            for name, table in values.items():
                state[name] = (table >> point) & 1
            for name in order:
                master, pins, function = driving[name]
                known = {variable: state[pins[variable]] for variable in set(re.findall(r"[A-Za-z_]\w*", function))}
                state[name] = eval(python_expression(function), {}, known) & 1
            if state[net]:
                return False
    return True


if __name__ == "__main__":
    main()
