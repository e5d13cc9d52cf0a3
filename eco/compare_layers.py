#!/usr/bin/env python3
# ============================================================================
# compare_layers.py : shapes of the held layers, before and after a change
# ============================================================================
# Compares two DEFs of one design: every routed element (wire, via, patch)
# of every net and supply net, and every fill shape, on the held layers, and
# the cells, their places and the ports. Vias count on their cut layer. Any
# difference fails, and an element that can't be read fails too.
#
#   compare_layers.py --before A.def --after B.def --layers Via3 Metal4 ...

import argparse
import collections
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class Unread(Exception):
    pass


def sections(path):
    """Text of each section of interest, by name."""
    wanted = {"VIAS", "COMPONENTS", "PINS", "FILLS", "SPECIALNETS", "NETS"}
    found = {}
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in wanted and len(words) >= 2:
                current = words[0]
                lines = []
                continue
            if current and words[0] == "END" and words[1:2] == [current]:
                found[current] = lines
                current = None
                continue
            if current:
                lines.append(line.rstrip("\n"))
    missing = wanted - set(found)
    if missing:
        raise Unread(f"{path} has no {', '.join(sorted(missing))} section")
    return found


def statements(lines):
    """Statements of a section, each from '-' to ';'."""
    text = " ".join(line.strip() for line in lines)
    parts = [part.strip() for part in text.split(" ;")]
    return [part for part in parts if part]


def via_layers(lef, found):
    """Cut layer of each via, from the technology LEF and the DEF's VIAS."""
    cuts = {}
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] and words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["LAYER"] and words[1] in CUTS:
                cuts[name] = words[1]
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for statement in statements(found["VIAS"]):
        words = statement.split()
        layers = [word for word in words if word in CUTS]
        if words[:1] == ["-"] and layers:
            cuts[words[1]] = layers[0]
    return cuts


KEYWORDS = {"+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE", "NEW", "RECT", "VIRTUAL"}


def routing(statement, owner, cuts):
    """Elements of the routing of a net statement: (layers, description),
    each with the '*' of its points written out."""
    elements = []
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) (.*)$", statement)
    if not match:
        return elements
    body = re.split(r"\s\+ (?!SHAPE|MASK|STYLE)[A-Z]+\b(?! \()", match.group(1))[0]
    for part in re.split(r"\s+NEW\s+", body.strip()):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in METALS:
            raise Unread(f"{owner}: unread element '{part}'")
        layers = set()
        description = [owner]
        points = 0
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3, 4):
                    raise Unread(f"{owner}: unread point in '{part}'")
                if last is not None and len(values) >= 2:
                    values = [last[0] if values[0] == "*" else values[0],
                              last[1] if values[1] == "*" else values[1]] + values[2:]
                last = values
                description.append("(" + " ".join(values) + ")")
                points += 1
                index = end + 1
                continue
            if word in cuts:
                layers.add(cuts[word])
            elif not (word in METALS or word in KEYWORDS or re.fullmatch(r"-?\d+|[A-Z]+", word)):
                raise Unread(f"{owner}: unread word {word} in '{part}'")
            description.append(word)
            index += 1
        if points >= 2 or "RECT" in words or not any(word in cuts for word in words):
            layers.add(words[0])
        elements.append((layers, " ".join(description)))
    return elements


def read(path, lef):
    found = sections(path)
    cuts = via_layers(lef, found)
    shapes = collections.defaultdict(collections.Counter)
    for statement in statements(found["NETS"]) + statements(found["SPECIALNETS"]):
        if not statement.startswith("- "):
            raise Unread(f"{path}: unread net statement '{statement[:60]}'")
        owner = statement.split()[1]
        for layers, element in routing(statement, owner, cuts):
            for layer in layers:
                shapes[layer][element] += 1
    for statement in statements(found["FILLS"]):
        match = re.fullmatch(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement)
        if not match:
            raise Unread(f"{path}: unread fill '{statement[:80]}'")
        layer = match.group(1)
        shapes[layer][("fill",) + match.groups()[1:]] += 1
    cells = collections.Counter(statements(found["COMPONENTS"]))
    pins = collections.Counter(statements(found["PINS"]))
    return shapes, cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' cut layers")
    arguments = parser.parse_args()

    lines = []
    failed = False
    try:
        before_shapes, before_cells, before_pins = read(arguments.before, arguments.lef)
        after_shapes, after_cells, after_pins = read(arguments.after, arguments.lef)
    except Unread as error:
        print(f"LAYERS FAIL: {error}")
        sys.exit(1)

    lines.append(f"Held layers of {arguments.after} against {arguments.before}")
    lines.append(f"{'layer':<12} {'before':>10} {'after':>10} {'differ':>8}")
    for layer in METALS + CUTS:
        before = before_shapes.get(layer, collections.Counter())
        after = after_shapes.get(layer, collections.Counter())
        differ = sum(((before - after) + (after - before)).values())
        held = layer in arguments.layers
        lines.append(f"{layer:<12} {sum(before.values()):>10} {sum(after.values()):>10} {differ:>8}"
                     f"{'  held' if held else ''}")
        if held and differ:
            failed = True
            for element in list((before - after).elements())[:5]:
                lines.append(f"    only before: {element}")
            for element in list((after - before).elements())[:5]:
                lines.append(f"    only after:  {element}")
    for name, before, after in (("cells", before_cells, after_cells), ("ports", before_pins, after_pins)):
        differ = sum(((before - after) + (after - before)).values())
        lines.append(f"{name:<12} {sum(before.values()):>10} {sum(after.values()):>10} {differ:>8}  held")
        if differ:
            failed = True
            for element in list((before - after).elements())[:3]:
                lines.append(f"    only before: {element[:120]}")
            for element in list((after - before).elements())[:3]:
                lines.append(f"    only after:  {element[:120]}")
    unknown = [layer for layer in arguments.layers if layer not in METALS + CUTS]
    if unknown:
        lines.append(f"unknown layers {unknown}")
        failed = True
    lines.append("LAYERS FAIL" if failed else "LAYERS PASS: every held layer, cell and port as before")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
