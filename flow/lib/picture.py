#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Layers to draw, bottom up, with their colours
SHOWN = {
    "OUTLINE": 0x6080c0,
    "Metal5": 0xd04040,
    "Metal2.PIN": 0x108010,
    "Metal3.PIN": 0x108010,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw a placed DEF to a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this box, in um, with the Metal1 to Metal4 wires")
    parser.add_argument("--mark", nargs="+", default=[], metavar="CELL",
                        help="fill the outlines of the instances of these cells")
    args = parser.parse_args(argv)

    print(f"picture: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths are taken from the DEF's folder unless absolute
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        print("picture: FAIL: the DEF holds no top cell", file=sys.stderr)
        return 1

    # Outlines of the marked cells on a layer of their own, before flattening loses the names
    shown = dict(SHOWN)
    if args.window:
        shown = {"OUTLINE": 0xb0b0b0, "Metal1": 0x4060ff, "Metal2": 0x40a040, "Metal3": 0xc08020,
                 "Metal4": 0xa040c0, "Metal5": 0xd04040, "Metal2.PIN": 0x108010, "Metal3.PIN": 0x108010}
    if args.mark:
        marked = layout.layer(db.LayerInfo("MARKED"))
        shown["MARKED"] = 0xff0000
        count = 0
        for instance in top.each_inst():
            if instance.cell.name in args.mark:
                top.shapes(marked).insert(instance.bbox())
                count += 1
        if count == 0:
            print("picture: FAIL: no instance of %s" % " ".join(args.mark), file=sys.stderr)
            return 1
        print(f"picture: {count} instances marked")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Drop the die's own outline, then flatten, so that no cell frames or names are drawn
    box = top.dbbox()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name == "OUTLINE":
            top.shapes(layer_index).clear()
    top.flatten(True)
    index = view.show_layout(layout, True)
    view.clear_layers()
    shown_layout = layout
    for layer_index in shown_layout.layer_indexes():
        name = shown_layout.get_info(layer_index).name or ""
        colour = shown.get(name)
        if colour is None:
            continue
        properties = lay.LayerProperties()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name.endswith("PIN") or name == "MARKED" else 2 if name == "OUTLINE" else 5
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        x0, y0, x1, y1 = args.window
        box = db.DBox(x0, y0, x1, y1)
        view.zoom_box(box)
    else:
        view.zoom_fit()

    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"picture: wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
