#!/usr/bin/env python3
# Picture of the channel enable ECO's area

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

NEW_CELL = re.compile(r"^(eco_ce_|u_block_path\.gen_part\\?\[\d\\?\]\.gen_tuner\\?\[\d\\?\]\.(active_reg|u_packer\.enable_reg))")
NEW_NET = re.compile(r"^eco_ce_.*_net$")
COLOURS = {"cell": 0xb0b0b0, "new cell": 0xd02020, "new wire": 0x1050d0, "block": 0x6080c0}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw the ECO's new cells and wires over the routed top.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the new cells")
    args = parser.parse_args(argv)

    print(f"eco_picture: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    config.instance_property_name = "inst"
    config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        print("eco_picture: FAIL: the DEF holds no top cell", file=sys.stderr)
        return 1

    # Sort the instances' outlines into released and new cells
    shown = {name: layout.layer(db.LayerInfo(1000 + index, 0, name)) for index, name in enumerate(COLOURS)}
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        print("eco_picture: FAIL: no cell outlines in the DEF", file=sys.stderr)
        return 1
    new_box = db.Box()
    new_cells = 0
    for instance in top.each_inst():
        name = instance.property("inst") or ""
        cell = layout.cell(instance.cell_index)
        box = cell.bbox_per_layer(outline).transformed(instance.trans)
        if box.empty():
            continue
        if NEW_CELL.match(str(name)):
            top.shapes(shown["new cell"]).insert(box)
            new_box += box
            new_cells += 1
        elif cell.bbox().width() > 200000:
            top.shapes(shown["block"]).insert(box)
        else:
            top.shapes(shown["cell"]).insert(box)
    if not new_cells:
        print("eco_picture: FAIL: no new cell found by name", file=sys.stderr)
        return 1

    # Wires of the new nets on every routing layer
    wires = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not re.match(r"^Metal\d$", info.name or ""):
            continue
        for shape in top.shapes(layer_index).each():
            if NEW_NET.match(str(shape.property("net") or "")):
                top.shapes(shown["new wire"]).insert(shape.box if shape.is_box() else shape.polygon)
                wires += 1
    print(f"eco_picture: {new_cells} new cells, {wires} wire shapes of new nets")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name in ("block", "cell", "new wire", "new cell"):
        properties = lay.LayerProperties()
        properties.source_layer_index = shown[name]
        properties.source_cellview = index
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0 if name.startswith("new") else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = int(args.margin * layout.dbu ** -1)
    window = new_box.enlarged(margin, margin)
    view.zoom_box(window.to_dtype(layout.dbu))
    height = max(200, int(args.width * window.height() / window.width()))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: wrote {args.png} ({args.width} x {height}), window {window.to_dtype(layout.dbu)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
