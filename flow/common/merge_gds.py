# ============================================================================
# merge_gds.py : routed DEF to GDS with hardened blocks' layouts
# ============================================================================
"""Stream a routed DEF that places hardened blocks to GDS.

The top's own cells come from the kit's GDS files, as for a block. Each
block's layout is then read from its own GDS, with its own fill. The cells
that a block's GDS shares with the top are skipped, so no cell is read
twice and the block takes the kit's own cells. The top's metal fill and
Activ fill go into its top cell as in stream_gds.py. The run fails if a
placed cell or a block has no layout, if any cell name repeats, if the
routing or via layers carry no shapes, or if the top's fill shapes of a
layer differ in number from its DEF's.
"""

import argparse
import sys

import klayout.db as db

from stream_gds import ACTIV_FILL, die_box, fill_activ, take_in_fill


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--block", action="append", required=True, help="GDS of a hardened block")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Routed top with the kit's cells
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
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # Blocks fill their empty cells. A cell that already has a layout keeps it.
    block_names = set()
    top_block_names = set()
    for path in args.block:
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        own = db.Layout()
        own.read(path)
        block_names |= {own.cell(index).name for index in range(own.cells())}
        top_block_names |= {cell.name for cell in own.top_cells()}

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_instances() == 0):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # The top's metal fill in its top cell, then Activ fill outside every
    # cell and block
    take_in_fill(layout, top, args.def_file, args.map, "merge_gds")
    blocks = {layout.cell(index).name for index in top.each_child_cell()} & top_block_names
    shapes, area = fill_activ(layout, top, die_box(layout, args.def_file), blocks)
    print(f"merge_gds: {shapes} Activ fill shapes on {ACTIV_FILL[0]}/{ACTIV_FILL[1]}, {area:.0f} um2")

    # Only the design's own tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # A name that KLayout had to change marks a cell read twice. The memory
    # layouts share some cell names, which a block's own GDS already carries.
    names = [layout.cell(index).name for index in top.called_cells()]
    repeated = sorted(name for name in names if "$" in name and name not in block_names)
    if repeated:
        sys.exit(f"merge_gds: {len(repeated)} cell names repeat: {' '.join(repeated[:20])}")

    # Routing and via layers of the map must carry shapes
    for name, layer in (("Metal2", 10), ("Via1", 19), ("Metal4", 50), ("Via4", 66), ("Metal5", 67)):
        index = layout.find_layer(layer, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"merge_gds: no shapes on {name} ({layer}/0)")

    layout.write(args.output)
    print(f"merge_gds: {args.output}: {len(names)} cells under {args.top}")


if __name__ == "__main__":
    main()
