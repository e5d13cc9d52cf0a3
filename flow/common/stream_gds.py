# ============================================================================
# stream_gds.py : routed DEF to GDS with the cells' layouts
# ============================================================================
"""Stream a routed DEF to GDS with the kit's layer map.

The standard cells and memories are taken from their own GDS files, so the
result holds every drawn layer. The run fails if a placed cell has no
layout, or if the result lacks the routing or via layers.
"""

import argparse
import sys

import klayout.db as db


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

    # Only the design's own tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.output)
    print(f"stream_gds: {args.output}: {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
