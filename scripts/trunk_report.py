# ============================================================================
# trunk_report.py : clock trunk segments by layer and width
# ============================================================================
"""List every wire segment of the clock trunk nets in a routed DEF.

A trunk net is one that carries the trunk's non-default rule. Each wire
segment is listed with its layer, drawn width and length. A segment fails
if it lies below the lowest trunk layer, or if the metal of its net is
narrower than the trunk width anywhere along it. A segment that is drawn
narrower passes only where the net's own pin shapes, wires and patches
give the full width around it, as at a pin on the trunk's layer. Via
stacks and their patches are listed apart, because they join the trunk to
the buffers' pins and carry no run of wire. A segment below the lowest
trunk layer that starts at a via of its net and is no longer than the
layer's minimum area needs at its width is the landing of a via stack,
and is listed as such.

A hardened block placed in the DEF is reported with its own routed DEF
(--block NAME=DEF): its trunk segments are listed once for each instance,
at their place in the top. The block's pin shapes come from its LEF.
"""

import argparse
import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReportError(Exception):
    pass


def read_lef(paths):
    """Routing layers in order with their default widths and minimum areas,
    via layers, and the pin shapes of each macro."""
    layers = []
    widths = {}
    areas = {}
    via_layers = defaultdict(list)
    macro_pins = defaultdict(dict)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if not width:
                    raise ReportError(f"{path}: routing layer {name} has no WIDTH")
                layers.append(name)
                widths[name] = float(width.group(1))
                area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
                areas[name] = float(area.group(1)) if area else 0.0
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            name, body = match.groups()
            via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            macro, body = match.groups()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                    if found and layer:
                        shapes.append((layer, *(float(value) for value in found.groups())))
                macro_pins[macro][pin.group(1)] = shapes
    if not layers:
        raise ReportError("the LEF files hold no routing layer")
    return layers, widths, areas, via_layers, macro_pins


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    """Statements of a DEF section, each starting with '-' and ending with ';'."""
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path, rule_name):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Widths of each non-default rule, by layer
    rules = {}
    for statement in statements(sections(text, "NONDEFAULTRULES")):
        name = statement.split()[1]
        rules[name] = {
            layer: int(width) / scale
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)
        }
    if rule_name not in rules:
        raise ReportError(f"{path}: no non-default rule {rule_name}")

    # Via layers of the DEF's own vias
    def_vias = {}
    for statement in statements(sections(text, "VIAS")):
        name = statement.split()[1]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if found:
            def_vias[name] = list(found.groups())
        else:
            def_vias[name] = re.findall(r"\+\s*RECT\s+(\S+)", statement)

    # Pin shapes of each net, placed
    pins = defaultdict(list)
    for statement in statements(sections(text, "PINS")):
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not net or not place:
            continue
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, a, b, c, d in re.findall(
                r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            corners = [ORIENT[orient](int(a), int(b)), ORIENT[orient](int(c), int(d))]
            xs = [x0 + point[0] for point in corners]
            ys = [y0 + point[1] for point in corners]
            pins[net.group(1)].append((layer, min(xs) / scale, min(ys) / scale,
                                       max(xs) / scale, max(ys) / scale))

    # Placed components: master, origin and orientation
    components = {}
    for statement in statements(sections(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale,
                                    place.group(3))

    # Routed trunk nets, with the component pins that they reach
    nets = {}
    for statement in statements(sections(text, "NETS")):
        words = statement.split()
        name = words[1]
        found = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        if not found or found.group(1) != rule_name:
            continue
        head = statement.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN" and instance in components:
                pins[name].append(("component", instance, pin))
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHAPE)\b|$)",
                           statement, re.S)
        if not routed:
            raise ReportError(f"trunk net {name} has no routes")
        nets[name] = routed.group(1)
    if not nets:
        raise ReportError(f"{path}: no net carries the rule {rule_name}")
    return scale, rules[rule_name], def_vias, pins, nets, components


def parse_routes(text, scale, via_layers, def_vias):
    """Wire segments and patches of one net's routing."""
    segments = []
    patches = []
    vias = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        taper_rule = None
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token == "TAPERRULE":
                taper_rule = tokens[index + 1]
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if len(values) != 4 or previous is None:
                    raise ReportError(f"unparsed patch in: {statement.strip()}")
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
                patches.append((layer, (previous[0] + dx0) / scale, (previous[1] + dy0) / scale,
                                (previous[0] + dx1) / scale, (previous[1] + dy1) / scale))
                index += 7
            elif token == "VIRTUAL":
                raise ReportError(f"virtual wire in: {statement.strip()}")
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise ReportError(f"unparsed point in: {statement.strip()}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if previous is not None and previous[3] == layer:
                    segments.append({"layer": layer, "taper": taper, "taper_rule": taper_rule,
                                     "start": (previous[0] / scale, previous[1] / scale),
                                     "end": (x / scale, y / scale), "extension": extension})
                previous = (x, y, extension, layer)
                index = close + 1
            else:
                layers = via_layers.get(token) or def_vias.get(token)
                if not layers or previous is None:
                    raise ReportError(f"unknown word {token} in: {statement.strip()}")
                vias.append((token, previous[0] / scale, previous[1] / scale))
                others = [name for name in layers if name != layer]
                routing = [name for name in others if not name.lower().startswith(("via", "topvia", "cont"))]
                layer = routing[-1] if routing else layer
                previous = (previous[0], previous[1], None, layer)
                index += 1
    return segments, patches, vias


def covered(band, rectangles):
    """Whether the union of the rectangles covers the band."""
    x0, y0, x1, y1 = band
    cuts = sorted({x0, x1} | {value for rect in rectangles for value in (rect[0], rect[2]) if x0 < value < x1})
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rectangles if rect[0] <= left and rect[2] >= right)
        reach = y0
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach < y1 - 1e-6:
            return False
    return True


def shift(box, dx, dy):
    x0, y0, x1, y1 = box
    return (x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def placed_pin_shapes(components, macro_pins, instance, pin):
    """Shapes of a macro pin at the place of its instance, by layer."""
    master, x0, y0, orient = components[instance]
    if master not in macro_pins:
        return []
    if orient != "N":
        raise ReportError(f"{instance} ({master}) is placed {orient}; only N is read")
    if pin not in macro_pins[master]:
        raise ReportError(f"the LEF of {master} has no pin {pin}")
    return [(layer, *shift(box, x0, y0)) for layer, *box in macro_pins[master][pin]]


def report_nets(design, tech, args, prefix="", dx=0.0, dy=0.0):
    """Print the segments of every trunk net of one DEF, moved by (dx, dy).
    Returns the number of nets and of failing segments."""
    layers, default_widths, areas, via_layers, macro_pins = tech
    scale, rule_widths, def_vias, pins, nets, components = design
    lowest = layers.index(args.lowest)
    failures = 0
    for name in sorted(nets):
        label = prefix + name
        try:
            segments, patches, vias = parse_routes(nets[name], scale, via_layers, def_vias)
        except ReportError as error:
            print(f"FAIL {label}: {error}")
            failures += 1
            continue
        if not segments:
            print(f"FAIL {label}: no wire segment")
            failures += 1
            continue

        # Every shape of the net on each layer, for the width around a segment
        shapes = defaultdict(list)
        for entry in pins.get(name, []):
            if entry[0] == "component":
                for layer, *box in placed_pin_shapes(components, macro_pins, entry[1], entry[2]):
                    shapes[layer].append(tuple(box))
            else:
                layer, *box = entry
                shapes[layer].append(tuple(box))
        for layer, *box in patches:
            shapes[layer].append(tuple(box))
        for segment in segments:
            layer = segment["layer"]
            width = default_widths[layer] if segment["taper"] else rule_widths.get(layer, default_widths[layer])
            segment["width"] = width
            half = width / 2
            extension = half if segment["extension"] is None else segment["extension"] / scale
            (ax, ay), (bx, by) = segment["start"], segment["end"]
            grow_x = extension if ay == by else half
            grow_y = extension if ax == bx else half
            shapes[layer].append((min(ax, bx) - grow_x, min(ay, by) - grow_y,
                                  max(ax, bx) + grow_x, max(ay, by) + grow_y))
        via_points = {(round(x, 3), round(y, 3)) for _, x, y in vias}

        for segment in segments:
            layer = segment["layer"]
            (ax, ay), (bx, by) = segment["start"], segment["end"]
            length = abs(bx - ax) + abs(by - ay)
            half = args.width / 2
            if ay == by:
                band = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            else:
                band = (ax - half, min(ay, by), ax + half, max(ay, by))
            wide = segment["width"] >= args.width - 1e-6 or covered(band, shapes[layer])
            metal = max(segment["width"], args.width) if wide else segment["width"]
            at_via = ((round(ax, 3), round(ay, 3)) in via_points
                      or (round(bx, 3), round(by, 3)) in via_points)
            landing = at_via and length <= areas.get(layer, 0.0) / segment["width"] + 1e-6
            status = ""
            if layers.index(layer) < lowest and landing:
                status = "  (via landing, within the layer's minimum area)"
            elif layers.index(layer) < lowest:
                status = f"  FAIL below {args.lowest}"
            elif not wide:
                status = "  FAIL single width"
            elif segment["width"] < args.width - 1e-6:
                status = "  (pin access, inside the net's double-width metal)"
            failures += bool(status.startswith("  FAIL"))
            print(f"{label:<28} {layer:<8} {segment['width']:7.2f} {metal:7.2f} {length:9.2f}  "
                  f"({ax + dx:.2f}, {ay + dy:.2f}) -> ({bx + dx:.2f}, {by + dy:.2f}){status}")
        patch_layers = sorted({layer for layer, *_ in patches}, key=layers.index)
        print(f"{label:<28} via stacks {len(vias)}, patches {len(patches)} on {' '.join(patch_layers) or 'none'}")
    return len(nets), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, and the LEF of each block")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="routed DEF of a hardened block placed in the DEF")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk nets")
    parser.add_argument("--lowest", default="Metal4", help="lowest layer of a trunk segment")
    parser.add_argument("--width", type=float, default=0.40, help="trunk width in um")
    args = parser.parse_args()

    try:
        tech = read_lef(args.lef)
        if args.lowest not in tech[0]:
            raise ReportError(f"the LEF has no routing layer {args.lowest}")
        top = read_def(args.def_file, args.rule)
        blocks = []
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path:
                raise ReportError(f"--block {entry}: give NAME=DEF")
            instances = sorted(instance for instance, (master, *_) in top[5].items() if master == name)
            if not instances:
                raise ReportError(f"{args.def_file} places no {name}")
            blocks.append((name, instances, read_def(path, args.rule)))
    except (OSError, ReportError) as error:
        print(f"FAIL trunk report: {error}")
        return 1

    print(f"{'net':<28} {'layer':<8} {'drawn':>7} {'metal':>7} {'length':>9}  from -> to (um)")
    try:
        nets, failures = report_nets(top, tech, args)
        for name, instances, design in blocks:
            for instance in instances:
                master, x0, y0, orient = top[5][instance]
                if orient != "N":
                    raise ReportError(f"{instance} ({master}) is placed {orient}; only N is read")
                count, failed = report_nets(design, tech, args, f"{instance}/", x0, y0)
                nets += count
                failures += failed
    except ReportError as error:
        print(f"FAIL trunk report: {error}")
        return 1

    print(f"{'FAIL' if failures else 'PASS'} trunk: {nets} nets, {failures} failing segments")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
