#!/usr/bin/env python3
# Layout read-back of a hand-off level

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def say(text):
    print(f"readback_layout: {text}", flush=True)


def read_map(path):
    """Pin, label and boundary layers of the kit's stream map, by layer name."""
    pins = {}
    labels = {}
    boundary = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or len(fields) != 4:
            continue
        name, purposes, number, datatype = fields
        if not number.isdigit() or not datatype.isdigit():
            continue
        layer = (int(number), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-len("/PIN")]] = layer
        elif name == "DIEAREA":
            boundary = layer
        elif set(purposes.split(",")) == {"PIN", "LEFPIN"}:
            pins[name] = layer
    return pins, labels, boundary


def lef_size(path):
    """SIZE and ORIGIN of the one macro of a LEF file, in um."""
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
    if len(macros) != 1 or not size:
        return None
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return macros[0], db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))


def describe(region, dbu, count=5):
    return ", ".join(str(polygon.bbox().to_dtype(dbu)) for polygon in list(region.each())[:count])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its GDS in KLayout: outline and pins.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--map", required=True, help="the kit's stream layer map, as the GDS was written with it")
    args = parser.parse_args(argv)
    for path in (args.lef, args.gds, args.tech_lef, args.map):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            say(f"FAIL: missing or empty {path}")
            return 1

    # Find how the GDS marks pins: a pin datatype and a label datatype for each metal
    pin_layers, label_layers, boundary_layer = read_map(args.map)
    unlabelled = sorted(set(pin_layers) - set(label_layers))
    if not pin_layers or unlabelled or boundary_layer is None:
        say(f"FAIL: the map gives no pin layers, no label layer for {unlabelled}, or no boundary layer")
        return 1
    say("GDS pins: " + ", ".join(f"{name} {pin[0]}/{pin[1]} with labels on {label_layers[name][0]}/{label_layers[name][1]}"
                                 for name, pin in pin_layers.items()))
    say(f"GDS boundary: {boundary_layer[0]}/{boundary_layer[1]}")

    # Read the LEF as KLayout reads an abstract, each pin shape carrying its pin's name
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(args.tech_lef).resolve())]
    config.produce_cell_outlines = True
    config.pin_property_name = "pin"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    abstract = db.Layout()
    abstract.read(args.lef, options)
    if len(abstract.top_cells()) != 1:
        say(f"FAIL: {len(abstract.top_cells())} macros in {args.lef}, expected one")
        return 1
    macro = abstract.top_cells()[0]
    stated = lef_size(args.lef)
    if stated is None or stated[0] != macro.name:
        say(f"FAIL: cannot read the SIZE of {macro.name} in {args.lef}")
        return 1
    outline_layers = [index for index in abstract.layer_indexes() if abstract.get_info(index).name == "OUTLINE"]
    outline = db.Region()
    for index in outline_layers:
        outline.insert(macro.shapes(index))
    if outline.count() != 1 or outline.bbox() != stated[1].to_itype(abstract.dbu):
        say(f"FAIL: KLayout's outline of {macro.name} ({describe(outline, abstract.dbu)}) is not its SIZE {stated[1]}")
        return 1
    outline_box = outline.bbox()
    say(f"LEF {args.lef}: macro {macro.name}, SIZE {stated[1]}")

    # Read the GDS
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro.name:
        say(f"FAIL: top cells of {args.gds} are {[cell.name for cell in tops]}, expected {macro.name}")
        return 1
    top = tops[0]
    if abs(layout.dbu - abstract.dbu) > 1e-12:
        say(f"FAIL: database units differ, GDS {layout.dbu} um, LEF {abstract.dbu} um")
        return 1
    say(f"GDS {args.gds}: top cell {top.name}")

    def gds_layer(layer):
        return layout.find_layer(layer[0], layer[1])

    # Compare the GDS boundary with the LEF outline
    failures = []
    boundary_index = gds_layer(boundary_layer)
    boundary = db.Region(top.shapes(boundary_index)) if boundary_index is not None else db.Region()
    if boundary.count() != 1:
        failures.append(f"{boundary.count()} boundary shapes on {boundary_layer[0]}/{boundary_layer[1]}, expected one")
    elif boundary.bbox() != outline_box:
        failures.append(f"GDS boundary {boundary.bbox().to_dtype(layout.dbu)} differs from LEF SIZE {outline_box.to_dtype(abstract.dbu)}")
    else:
        say(f"boundary agrees: {outline_box.to_dtype(abstract.dbu)}")

    # Compare the drawn extent with the abstract's, and note what lies beyond the outline
    drawn = top.bbox()
    covered = macro.bbox()
    if not covered.contains(drawn.p1) or not covered.contains(drawn.p2):
        failures.append(f"GDS extent {drawn.to_dtype(layout.dbu)} reaches beyond the LEF's shapes {covered.to_dtype(abstract.dbu)}")
    beyond = {"west": outline_box.left - drawn.left, "south": outline_box.bottom - drawn.bottom,
              "east": drawn.right - outline_box.right, "north": drawn.top - outline_box.top}
    for side, distance in beyond.items():
        if distance > 0:
            say(f"note: the layout reaches {distance * layout.dbu:.3f} um beyond the {side} edge of the outline, in the GDS and the LEF alike")

    # Collect the LEF pins by name and layer
    lef_pins = {}
    for name, layer in pin_layers.items():
        index = abstract.find_layer(layer[0], layer[1])
        if index is None:
            continue
        for shape in macro.shapes(index).each():
            if shape.is_text():
                continue
            pin = shape.property("pin")
            if pin is None:
                failures.append(f"a LEF pin shape on {name} has no pin name")
                continue
            lef_pins.setdefault((str(pin), name), db.Region()).insert(shape.polygon)
    lef_names = {pin for pin, _ in lef_pins}

    # Collect the GDS pin shapes and labels by layer, in the top cell alone
    gds_names = set()
    shapes = 0
    anonymous = 0
    for name in pin_layers:
        lef_all = db.Region()
        for (pin, layer), region in lef_pins.items():
            if layer == name:
                lef_all += region
        pin_index = gds_layer(pin_layers[name])
        label_index = gds_layer(label_layers[name])
        gds_pins = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        labels = [shape.text for shape in top.shapes(label_index).each() if shape.is_text()] if label_index is not None else []
        if lef_all.is_empty() and gds_pins.is_empty() and not labels:
            continue
        shapes += gds_pins.merged().count()

        # Match the pin shapes of both views on this layer
        missing = lef_all - gds_pins
        extra = gds_pins - lef_all
        if not missing.is_empty():
            failures.append(f"{name}: {missing.count()} LEF pin shapes not drawn as pins in the GDS, such as {describe(missing, abstract.dbu)}")
        if not extra.is_empty():
            failures.append(f"{name}: {extra.count()} GDS pin shapes not in the LEF, such as {describe(extra, layout.dbu)}")

        # Find every label on a pin shape of its own name in both views
        labelled = db.Region()
        for text in labels:
            gds_names.add(text.string)
            spot = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            where = f"{text.string} on {name} at ({text.x * layout.dbu:.3f}, {text.y * layout.dbu:.3f})"
            own = lef_pins.get((text.string, name), db.Region())
            if own.interacting(spot).is_empty():
                failures.append(f"label {where} lies on no LEF shape of {text.string}")
            hit = gds_pins.interacting(spot)
            if hit.is_empty():
                failures.append(f"label {where} lies on no GDS pin shape")
            labelled += hit
        anonymous += (gds_pins - labelled).merged().count()

    # Match the pin names of both views
    for pin in sorted(lef_names - gds_names):
        failures.append(f"LEF pin {pin} has no label in the GDS")
    for pin in sorted(gds_names - lef_names):
        failures.append(f"GDS label {pin} is no LEF pin")

    if failures:
        for failure in failures[:40]:
            say(f"FAIL: {failure}")
        if len(failures) > 40:
            say(f"FAIL: and {len(failures) - 40} more")
        say(f"FAIL {macro.name}: {len(failures)} disagreements between {args.lef} and {args.gds}")
        return 1
    say(f"{len(lef_names)} pins agree by name, layer and shape; {shapes} GDS pin figures, "
        f"{anonymous} of them without a label of their own (supply straps, matched by position only)")
    say(f"PASS {macro.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
