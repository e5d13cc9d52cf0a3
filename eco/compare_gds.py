#!/usr/bin/env python3
# ============================================================================
# compare_gds.py : layers on which two GDS files of one design differ
# ============================================================================
# Both layouts are read flat from their top cells, layer by layer (number and
# datatype), and compared by XOR of their shapes and by their labels. The
# report names each layer from the kit's layer map. The comparison fails if
# a layer outside the allowed ones differs, or if a file can't be read. A
# hardened block that was laid out again can be left out with --skip-cell,
# once its instances are shown to stand where they stood.
#
#   compare_gds.py --before A.gds --after B.gds --map KIT.map --allow Metal1 ...

import argparse
import sys

import klayout.db as db


PURPOSES = {0: "drawing", 2: "pin", 4: "blockage", 22: "fill", 25: "text"}


def layer_names(path):
    """Name of each GDS layer number in the kit's map, and so of each layer
    and datatype as NAME/PURPOSE."""
    numbers = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and words[-1].isdigit() and words[-2].isdigit():
                if words[0] != "NAME":
                    numbers.setdefault(int(words[-2]), words[0])
    return numbers


def layer_name(numbers, key):
    return f"{numbers.get(key[0], '?')}/{PURPOSES.get(key[1], key[1])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--allow", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--plant", metavar="LAYER/DATATYPE",
                        help="self-test: one more box on this layer of the second layout, in its top cell")
    parser.add_argument("--skip-cell", action="append", default=[], metavar="NAME",
                        help="leave out every instance of this cell and all below it")
    arguments = parser.parse_args()

    names = layer_names(arguments.map)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"GDS FAIL: {path}: {error}")
            return 1
        if len(layout.top_cells()) != 1:
            print(f"GDS FAIL: {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)

    if arguments.plant:
        layer, datatype = (int(word) for word in arguments.plant.split("/"))
        layout = layouts[1]
        box = layout.top_cell().bbox()
        centre = box.center()
        layout.top_cell().shapes(layout.layer(layer, datatype)).insert(
            db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))

    # Cells left out: the same extent and the same instances in both
    skip_lines = []
    for name in arguments.skip_cell:
        placements = []
        extents = []
        for layout in layouts:
            placements.append(sorted(str(instance.dcplx_trans) for instance in layout.top_cell().each_inst()
                                     if instance.cell.name == name))
            cell = layout.cell(name)
            extents.append(str(cell.dbbox()) if cell else "none")
        if not placements[0] or placements[0] != placements[1]:
            print(f"GDS FAIL: instances of {name} differ or are missing: "
                  f"{len(placements[0])} before, {len(placements[1])} after")
            return 1
        if extents[0] != extents[1]:
            print(f"GDS FAIL: {name} spans {extents[1]}, not {extents[0]} as before")
            return 1
        skip_lines.append(f"left out: {name}, {len(placements[0])} instances placed as before, "
                          f"extent {extents[0]} um")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    lines = [f"GDS of {arguments.after} against {arguments.before}",
             f"{'layer':>8} {'name':<28} {'before':>10} {'after':>10} {'xor':>10} {'labels':>7}"]
    differ = []
    for key in sorted(keys):
        regions = []
        labels = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(*key)
            top = layout.top_cell()
            if index is None:
                regions.append(db.Region())
                labels.append(set())
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            for name in arguments.skip_cell:
                iterator.unselect_cells(name)
            region = db.Region(iterator, store)
            regions.append(region)
            counts.append(region.hier_count())
            texts = set()
            iterator = top.begin_shapes_rec(index)
            for name in arguments.skip_cell:
                iterator.unselect_cells(name)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    text = shape.text.transformed(iterator.trans())
                    texts.add((text.string, text.x, text.y))
                iterator.next()
            labels.append(texts)
        xor = (regions[0] ^ regions[1]).hier_count()
        label_changes = len(labels[0] ^ labels[1])
        name = layer_name(names, key)
        lines.append(f"{key[0]:>5}/{key[1]:<2} {name:<28} {counts[0]:>10} {counts[1]:>10} {xor:>10} {label_changes:>7}")
        if xor or label_changes:
            differ.append((key, name))

    outside = [(key, name) for key, name in differ if name.split("/")[0] not in arguments.allow]
    lines.append("")
    lines.extend(skip_lines)
    lines.append("layers that differ: " + (", ".join(f"{name} ({key[0]}/{key[1]})" for key, name in differ) or "none"))
    if outside:
        lines.append("GDS FAIL: layers outside " + " ".join(arguments.allow) + " differ: "
                     + ", ".join(f"{name} ({key[0]}/{key[1]})" for key, name in outside))
    else:
        lines.append("GDS PASS: only " + " ".join(arguments.allow) + " may differ, and no other layer does")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
