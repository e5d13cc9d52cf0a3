# ============================================================================
# stream_gds.py : routed DEF to GDS with the cells' layouts
# ============================================================================
"""Stream a routed DEF to GDS with the kit's layer map.

The standard cells and memories are taken from their own GDS files, so the
result holds every drawn layer. The metal fill of the DEF is moved into the
top cell on the kit's filler datatypes, and Activ fill, which the database
cannot hold, is added there outside every cell. The run fails if a placed
cell has no layout, if the result lacks the routing or via layers, or if
the fill shapes of a layer differ in number from the DEF's.
"""

import argparse
import re
import sys

import klayout.db as db

# Activ fill, from the kit's design rules (SG13G2 layout rules, section 5.6).
# Squares of AFil.a's largest width go in first and smaller ones in what is
# left. AFil.b asks 0.42 um between fill shapes; 1.0 um is kept.
ACTIV_FILL = (1, 22)
ACTIV_FILL_SIZES = (5.0, 2.0)
ACTIV_FILL_SPACE = 1.0

# Distance from the fill to each drawn layer, in um: (layer, datatype, rule)
ACTIV_FILL_CLEARANCES = (
    (1, 0, 0.42),    # AFil.c1, Activ
    (5, 0, 1.1),     # AFil.c, GatPoly
    (6, 0, 1.1),     # AFil.c, Cont
    (31, 0, 1.0),    # AFil.d, NWell
    (32, 0, 1.0),    # AFil.d, nBuLay
    (26, 0, 1.0),    # AFil.e, TRANS
    (46, 21, 1.5),   # AFil.i, PWell:block
)

# Cell outlines of the kit's layouts (prBoundary)
OUTLINE = (189, 4)


# ----------------------------------------------------------------------------
# Metal fill of the DEF
# ----------------------------------------------------------------------------
def fill_layers(map_file):
    """Layer name to (GDS layer, datatype) of the map's FILL entries."""
    layers = {}
    with open(map_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and "FILL" in fields[1].split(","):
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        sys.exit(f"{map_file} maps no layer's FILL purpose")
    return layers


def def_fill_counts(def_file):
    """Number of fill shapes of each layer in the FILLS section of a DEF."""
    counts = {}
    inside = False
    layer = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("FILLS "):
                inside = True
            elif line.startswith("END FILLS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", line))
                if shapes and layer is None:
                    sys.exit(f"{def_file}: fill shape outside a LAYER entry: {line.strip()}")
                if shapes:
                    counts[layer] = counts.get(layer, 0) + shapes
    return counts


def die_box(layout, def_file):
    """Die area of the DEF, in the layout's units."""
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return db.Box(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{def_file} has no rectangular DIEAREA")


def take_in_fill(layout, top, def_file, map_file, tool):
    """Move the DEF's fill cell into the top cell and hold it to the DEF."""
    expected = def_fill_counts(def_file)
    layers = fill_layers(map_file)

    # The reader puts the FILLS section into a cell of its own
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if expected and fill_cell is None:
        sys.exit(f"{tool}: the DEF has fill but the reader made no fill cell")
    if fill_cell is not None:
        for instance in [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]:
            instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    for name, count in sorted(expected.items()):
        if name not in layers:
            sys.exit(f"{tool}: fill on {name}, which the map gives no FILL datatype")
        index = layout.find_layer(*layers[name])
        found = 0 if index is None else top.shapes(index).size()
        if found != count:
            sys.exit(f"{tool}: {found} fill shapes of {name} on {layers[name][0]}/{layers[name][1]}, "
                     f"the DEF has {count}")
        print(f"{tool}: {count} fill shapes of {name} on {layers[name][0]}/{layers[name][1]}")


# ----------------------------------------------------------------------------
# Activ fill
# ----------------------------------------------------------------------------
def layer_index(layout, layer, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype == datatype:
            return index
    return None


def keep_out_reach(layout, cell, outline):
    """How far Activ fill must stay from a cell's outline, in layout units.

    Each drawn layer may reach beyond the outline, as n-wells do, and the
    fill keeps its rule's distance from it.
    """
    reach = int(round(ACTIV_FILL_SPACE / layout.dbu))
    for layer, datatype, rule in ACTIV_FILL_CLEARANCES:
        index = layer_index(layout, layer, datatype)
        if index is None:
            continue
        extent = cell.bbox(index)
        if extent.empty():
            continue
        beyond = max(outline.left - extent.left, extent.right - outline.right,
                     outline.bottom - extent.bottom, extent.top - outline.top, 0)
        reach = max(reach, beyond + int(round(rule / layout.dbu)))
    return reach


def fill_activ(layout, top, die, blocks=()):
    """Add Activ fill to the top cell outside every placed cell.

    A hardened block counts as one cell whose outline is its layout's extent.
    Returns the number of shapes and their area in um2.
    """
    outline_index = layer_index(layout, *OUTLINE)
    keep_out = db.Region()
    reaches = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in blocks:
            outline = cell.bbox()
        elif outline_index is None or cell.bbox(outline_index).empty():
            continue
        else:
            outline = cell.bbox(outline_index)
        if cell.cell_index() not in reaches:
            reaches[cell.cell_index()] = keep_out_reach(layout, cell, outline)
        reach = reaches[cell.cell_index()]
        keep_out.insert(outline.enlarged(reach, reach).transformed(instance.cplx_trans))
    keep_out.merge()

    edge = max(reaches.values(), default=int(round(ACTIV_FILL_SPACE / layout.dbu)))
    free = db.Region(die.enlarged(-edge, -edge)) - keep_out

    index = layout.layer(*ACTIV_FILL)
    space = int(round(ACTIV_FILL_SPACE / layout.dbu))
    before = top.shapes(index).size()
    for size_um in ACTIV_FILL_SIZES:
        size = int(round(size_um / layout.dbu))
        pattern = layout.create_cell(f"{top.name}_ACTIV_FILL")
        pattern.shapes(index).insert(db.Box(0, 0, size, size))
        footprint = db.Box(-space // 2, -space // 2, size + space - space // 2, size + space - space // 2)
        step = size + space
        remaining = db.Region()
        top.fill_region(free, pattern.cell_index(), footprint, db.Vector(step, 0), db.Vector(0, step),
                        None, remaining, db.Vector(0, 0), None)
        free = remaining
        for instance in [instance for instance in top.each_inst() if instance.cell_index == pattern.cell_index()]:
            instance.flatten()
        layout.delete_cell(pattern.cell_index())

    shapes = top.shapes(index).size() - before
    area = db.Region(top.shapes(index)).area() * layout.dbu * layout.dbu
    return shapes, area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Reader setup
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF holds no cell {args.top}")

    # Every cell that the DEF places must have a layout of its own. Cells
    # inside the memories may be empty by design.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_instances() == 0):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # Routing and via layers of the map must carry shapes
    for name, layer in (("Metal2", 10), ("Via1", 19), ("Metal4", 50), ("Via4", 66), ("Metal5", 67)):
        index = layout.find_layer(layer, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"stream_gds: no shapes on {name} ({layer}/0)")

    # Metal fill in the top cell, then Activ fill
    take_in_fill(layout, top, args.def_file, args.map, "stream_gds")
    shapes, area = fill_activ(layout, top, die_box(layout, args.def_file))
    print(f"stream_gds: {shapes} Activ fill shapes on {ACTIV_FILL[0]}/{ACTIV_FILL[1]}, {area:.0f} um2")

    # Only the design's own tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.output)
    print(f"stream_gds: {args.output}: {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
