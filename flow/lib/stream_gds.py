#!/usr/bin/env python3
# Stream a routed DEF to GDS

import argparse
import sys
from pathlib import Path

import klayout.db as db


def say(text):
    print(f"gds: {text}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the GDS of a routed DEF with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell and block that the DEF places")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    args = parser.parse_args(argv)

    # Read the cell layouts first, so that the DEF's instances resolve to them
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
        say(f"read {path}")

    # Map DEF shapes by the kit's table: pins on datatype 2 and labels on 25, as the decks read them
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [cells]
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_routing_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        say(f"FAIL: {len(top)} top cells in {args.def_file}")
        return 1
    top = top[0]

    # Every placed master needs a layout
    empty = sorted({layout.cell(i.cell_index).name for i in top.each_inst()
                    if layout.cell(i.cell_index).is_empty() or layout.cell(i.cell_index).is_ghost_cell()})
    if empty:
        say(f"FAIL: no layout for {' '.join(empty[:10])}")
        return 1

    layout.write(args.gds_file)
    say(f"wrote {args.gds_file}: top cell {top.name}, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
