#!/usr/bin/env python3
# ============================================================================
# cut_branches.py : the branch of a routed net that reaches a pin it loses
# ============================================================================
# Reads each named net's routing from a DEF and the pins that the net keeps
# and loses, and splits its routing elements into those kept and those cut.
# The elements that land on a lost pin go, and behind them each element that
# joins no kept pins that the rest of the net does not join as well, up to a
# layer that must stay (Via3 and up), so that every other wire of the net
# stays as it is. A part that joins fewer than two kept pins after the cut
# serves nothing and is cut too, below the same layers. A net marked whole
# loses all of its wire below those layers.
#
# Request (JSON): {"def": PATH, "lef": PATH, "nets": {NAME: {"lost": [PIN],
# "kept": [PIN], "whole": BOOL}}}, each PIN a list of its boxes
# [layer, x0, y0, x1, y1] in database units.
# Result (Tcl): set cuts {NAME {elements {...} cut {indices}}}.

import argparse
import json
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = {"Metal1", "Metal2", "Metal3"}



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

def fail(message):
    print(f"cut_branches: {message}")
    sys.exit(1)


def layer_widths(lef):
    widths = {}
    layer = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def read_nets(path, names):
    """Raw text of each named net in the NETS section."""
    wanted = set(names)
    found = {}
    current = None
    lines = []
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                lines = []
            if current:
                lines.append(stripped)
                if stripped.endswith(";"):
                    found[current] = " ".join(lines)
                    current = None
    missing = wanted - set(found)
    if missing:
        fail(f"{path} holds no net {', '.join(sorted(missing))}")
    return found


def parse_elements(name, text):
    match = re.search(r"\+ ROUTED (.*?)(?: \+ [A-Z]+.*)?;$", text)
    if not match:
        return []
    body = match.group(1)
    elements = []
    for part in re.split(r"\s+NEW\s+", body.strip()):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in ROUTING_LAYERS:
            fail(f"{name}: unread layer in '{part}'")
        points = []
        via = None
        rect = None
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    fail(f"{name}: unread point in '{part}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = [x, y] + ([int(values[2])] if len(values) == 3 else [])
                points.append(point)
                last = point
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                rect = [int(value) for value in tokens[index + 2:end]]
                if len(rect) != 4:
                    fail(f"{name}: unread patch in '{part}'")
                index = end + 1
            elif re.match(r"^[A-Za-z]\w*$", token) and via is None and token not in ("VIRTUAL", "MASK", "TAPER", "STYLE"):
                via = token
                index += 1
            else:
                fail(f"{name}: unread word {token} in '{part}'")
        if not points:
            fail(f"{name}: no point in '{part}'")
        elements.append({"layer": layer, "points": points, "via": via, "rect": rect})
    return elements


def element_shapes(element, widths):
    """Boxes of an element as (layer, x0, y0, x1, y1), with a via as a point
    on both of its layers."""
    layer = element["layer"]
    shapes = []
    half = round(widths.get(layer, 0.2) * 1000 / 2)
    points = element["points"]
    for first, second in zip(points, points[1:]):
        shapes.append((layer, min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half))
    if element["rect"]:
        x, y = points[-1][:2]
        dx0, dy0, dx1, dy1 = element["rect"]
        shapes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
    if element["via"]:
        x, y = points[-1][:2]
        upper = ROUTING_LAYERS[ROUTING_LAYERS.index(layer) + 1]
        shapes.append((layer, x, y, x, y))
        shapes.append((upper, x, y, x, y))
    if len(points) == 1 and not element["rect"] and not element["via"]:
        x, y = points[0][:2]
        shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def element_layers(element):
    layers = {element["layer"]}
    if element["via"]:
        layers.add("via" + str(ROUTING_LAYERS.index(element["layer"]) + 1))
    return layers


def may_cut(element):
    """Metal1 to Metal3, and vias from Via1 to Via2 (a via's lower layer
    below Metal3)."""
    if element["layer"] not in CUT_LAYERS:
        return False
    if element["via"] and element["layer"] == "Metal3":
        return False
    return True


def cut_net(name, elements, lost, kept, widths, whole):
    shapes = [element_shapes(element, widths) for element in elements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(touch(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def on(index, pins):
        return any(touch(shape, tuple(box)) for shape in shapes[index] for pin in pins for box in pin)

    def kept_groups(removed):
        """Kept pins joined by the elements left, as a set of frozensets."""
        seen = set()
        groups = set()
        for start in range(count):
            if start in removed or start in seen:
                continue
            part = []
            stack = [start]
            seen.add(start)
            while stack:
                index = stack.pop()
                part.append(index)
                for other in neighbours[index]:
                    if other not in removed and other not in seen:
                        seen.add(other)
                        stack.append(other)
            joined = frozenset(number for number, pin in enumerate(kept)
                               if any(touch(shape, tuple(box)) for index in part
                                      for shape in shapes[index] for box in pin))
            groups.add((joined, tuple(sorted(part))))
        return groups

    def joins(removed):
        return {joined for joined, part in kept_groups(removed) if len(joined) > 1}

    # What lands on a lost pin goes, and behind it each element that joins
    # no kept pins that the rest does not join as well
    cut = set()
    if whole:
        cut = {index for index in range(count) if may_cut(elements[index])}
        return sorted(cut)
    queue = []
    for index in range(count):
        if on(index, lost) and may_cut(elements[index]) and not on(index, kept):
            cut.add(index)
            queue.extend(neighbours[index])
    reference = joins(cut)
    while queue:
        index = queue.pop(0)
        if index in cut or not may_cut(elements[index]) or on(index, kept):
            continue
        if joins(cut | {index}) != reference:
            continue
        cut.add(index)
        queue.extend(other for other in neighbours[index] if other not in cut)

    # Parts that join fewer than two kept pins serve nothing
    for joined, part in kept_groups(cut):
        if len(joined) < 2:
            cut.update(index for index in part if may_cut(elements[index]))
    return sorted(cut)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("request")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.request) as stream:
        request = json.load(stream)
    widths = layer_widths(request["lef"])
    texts = read_nets(request["def"], request["nets"])
    result = {}
    for name, pins in request["nets"].items():
        elements = parse_elements(name, texts[name])
        cut = cut_net(name, elements, pins["lost"], pins["kept"], widths, pins.get("whole", False))
        result[name] = {"elements": elements, "cut": cut}
        print(f"cut_branches: {name}: {len(cut)} of {len(elements)} elements cut")
    with open(arguments.output, "w") as stream:
        stream.write(f"set cuts {tcl_word(result)}\n")


if __name__ == "__main__":
    main()
