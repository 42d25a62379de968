#!/usr/bin/env python3
# Antenna figures on a block's abstract

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATOR = "flow/lib/antenna_lef.py"
MODEL = "OXIDE1"

# Turn a port shape by its DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

AREA_RULES = {"ANTENNAAREARATIO", "ANTENNACUMAREARATIO", "ANTENNADIFFAREARATIO", "ANTENNACUMDIFFAREARATIO"}
SIDE_RULES = {"ANTENNASIDEAREARATIO", "ANTENNACUMSIDEAREARATIO", "ANTENNADIFFSIDEAREARATIO",
              "ANTENNACUMDIFFSIDEAREARATIO"}


class Failure(Exception):
    pass


def say(text):
    print(f"antenna_lef: {text}", flush=True)


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# Read the LEFs

class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.width = None
        self.rules = set()


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []
        self.gate = defaultdict(list)
        self.diff = []
        self.antenna_statements = 0


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.classes = {}
        self.sizes = {}


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def block_end(tokens, start, name, source):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise Failure(f"{source}: no END {name}")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def read_pin(name, tokens):
    pin = Pin(name)
    rest = []
    index = 0
    while index < len(tokens):
        if tokens[index].upper() == "PORT":
            end = tokens.index("END", index)
            layer = None
            for statement in statements(tokens[index + 1:end]):
                keyword = statement[0].upper()
                if keyword == "LAYER":
                    layer = statement[1]
                elif keyword == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in statement[-4:])
                    pin.rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif keyword == "POLYGON":
                    pin.rects.append((layer, None))
            index = end + 1
        else:
            rest.append(tokens[index])
            index += 1

    model = MODEL
    for statement in statements(rest):
        keyword = statement[0].upper()
        if keyword == "DIRECTION":
            pin.direction = statement[1].upper()
        elif keyword == "USE":
            pin.use = statement[1].upper()
        elif keyword == "ANTENNAMODEL":
            model = statement[1].upper()
        elif keyword == "ANTENNAGATEAREA":
            pin.gate[model].append(float(statement[1]))
        elif keyword == "ANTENNADIFFAREA":
            pin.diff.append(float(statement[1]))
        if keyword.startswith("ANTENNA"):
            pin.antenna_statements += 1
    return pin


def read_macro(library, name, tokens, source):
    pins = {}
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == "PIN":
            pin_name = tokens[index + 1]
            end = block_end(tokens, index + 2, pin_name, source)
            pins[pin_name] = read_pin(pin_name, tokens[index + 2:end])
            index = end + 2
        elif keyword == "OBS":
            index = tokens.index("END", index) + 1
        else:
            end = tokens.index(";", index)
            if keyword == "CLASS":
                library.classes[name] = " ".join(tokens[index + 1:end]).upper()
            elif keyword == "SIZE":
                library.sizes[name] = (float(tokens[index + 1]), float(tokens[index + 3]))
            elif keyword == "ORIGIN" and (float(tokens[index + 1]), float(tokens[index + 2])) != (0.0, 0.0):
                raise Failure(f"{source}: cell {name} has its origin away from 0 0, which is not handled")
            index = end + 1
    library.macros[name] = pins


def read_layer(library, name, tokens):
    layer = library.layers.get(name) or Layer(name, len(library.layers))
    for statement in statements(tokens):
        keyword = statement[0].upper()
        if keyword == "TYPE":
            layer.kind = statement[1].upper()
        elif keyword == "WIDTH" and len(statement) == 2:
            layer.width = float(statement[1])
        elif keyword.startswith("ANTENNA") and keyword != "ANTENNAMODEL":
            layer.rules.add(keyword)
    library.layers[name] = layer


def read_via(library, name, tokens, source):
    shapes = []
    layer = None
    rule = {}
    for statement in statements(tokens):
        keyword = statement[0].upper()
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            if layer is None:
                raise Failure(f"{source}: via {name} has a RECT before any LAYER")
            x0, y0, x1, y1 = (float(value) for value in statement[-4:])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword == "POLYGON":
            raise Failure(f"{source}: via {name} has a POLYGON, which this generator does not measure")
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                         "PATTERN"):
            rule[keyword] = statement[1:]
    if rule:
        shapes = generated_via(name, rule, 1.0)
    library.vias[name] = shapes


def read_lef(library, path):
    source = str(path)
    tokens = lef_tokens(Path(path).read_text())
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
            break
        if keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            start = index + 2
            while start < len(tokens) and tokens[start].upper() in ("DEFAULT", "GENERATE", "GENERATED"):
                start += 1
            end = block_end(tokens, start, name, source)
            body = tokens[start:end]
            if keyword == "LAYER":
                read_layer(library, name, body)
            elif keyword == "VIA":
                read_via(library, name, body, source)
            elif keyword == "MACRO":
                read_macro(library, name, body, source)
            index = end + 2
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE",
                         "BEGINEXT"):
            end = block_end(tokens, index + 1, keyword if keyword != "BEGINEXT" else "ENDEXT", source)
            index = end + 2
        else:
            index = tokens.index(";", index) + 1
    return library


def generated_via(name, rule, scale):
    if "PATTERN" in rule:
        raise Failure(f"via {name} has a cut PATTERN, which this generator does not measure")
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if keyword not in rule:
            raise Failure(f"via {name} has no {keyword}")
    cut_x, cut_y = (float(value) * scale for value in rule["CUTSIZE"][:2])
    bottom, cut, top = rule["LAYERS"][:3]
    space_x, space_y = (float(value) * scale for value in rule["CUTSPACING"][:2])
    enclosure = [float(value) * scale for value in rule["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = (float(value) * scale for value in rule.get("ORIGIN", ["0", "0"])[:2])
    offset = [float(value) * scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        shapes.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                               left + width + enclose_x + shift_x, low + height + enclose_y + shift_y)))
    return shapes


# Read the DEF

class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = set()
        self.vias = {}
        self.rules = {}


def def_section(text, name, required, source):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        if required:
            raise Failure(f"{source}: no {name} section")
        return []
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise Failure(f"{source}: no END {name}")
    chunks = [chunk.strip() for chunk in text[start.end():end.start()].split(";")]
    return [chunk for chunk in chunks if chunk]


def options(tokens, start):
    parts = []
    for token in tokens[start:]:
        if token == "+":
            parts.append(None)
        elif parts and parts[-1] is None:
            parts[-1] = (token.upper(), [])
        elif parts:
            parts[-1][1].append(token)
    return [part for part in parts if part]


def read_def(path):
    source = str(path)
    text = Path(path).read_text()
    design = Design()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{source}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))

    for chunk in def_section(text, "VIAS", False, source):
        tokens = chunk.split()
        shapes = []
        rule = {}
        for keyword, arguments in options(tokens, 2):
            if keyword == "RECT":
                values = [int(value) for value in arguments if value not in "()"]
                shapes.append((arguments[0], (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
            elif keyword == "POLYGON":
                raise Failure(f"{source}: via {tokens[1]} has a POLYGON, which this generator does not measure")
            else:
                rule[keyword] = arguments
        design.vias[tokens[1]] = generated_via(tokens[1], rule, 1.0) if "VIARULE" in rule else shapes

    for chunk in def_section(text, "NONDEFAULTRULES", False, source):
        tokens = chunk.split()
        widths = {}
        for keyword, arguments in options(tokens, 2):
            if keyword == "LAYER" and "WIDTH" in arguments:
                widths[arguments[0]] = int(arguments[arguments.index("WIDTH") + 1])
        design.rules[tokens[1]] = widths

    for chunk in def_section(text, "COMPONENTS", True, source):
        tokens = chunk.split(None, 3)
        design.components[tokens[1]] = (tokens[2], tokens[3] if len(tokens) > 3 else "")

    for chunk in def_section(text, "PINS", True, source):
        tokens = chunk.split()
        pin = {"net": None, "use": "SIGNAL", "ports": [{"rects": [], "place": None}]}
        for keyword, arguments in options(tokens, 2):
            if keyword == "NET":
                pin["net"] = arguments[0]
            elif keyword == "USE":
                pin["use"] = arguments[0].upper()
            elif keyword == "DIRECTION":
                pin["direction"] = arguments[0].upper()
            elif keyword == "PORT":
                if pin["ports"][-1]["rects"] or pin["ports"][-1]["place"]:
                    pin["ports"].append({"rects": [], "place": None})
            elif keyword == "LAYER":
                values = [int(value) for value in arguments[1:] if value.lstrip("-").isdigit()][-4:]
                pin["ports"][-1]["rects"].append((arguments[0], values))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                pin["ports"][-1]["place"] = (int(arguments[1]), int(arguments[2]), arguments[4].upper())
            elif keyword in ("POLYGON", "VIA"):
                raise Failure(f"{source}: pin {tokens[1]} has a {keyword}, which this generator does not measure")
        design.pins[unescape(tokens[1])] = pin

    for chunk in def_section(text, "SPECIALNETS", False, source):
        design.special_nets.add(chunk.split(None, 2)[1])

    for chunk in def_section(text, "NETS", True, source):
        design.nets[chunk.split(None, 2)[1]] = chunk
    return design


def unescape(name):
    return name.replace("\\", "")


# Measure a net's wiring

def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def segment(start, end, width):
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    half = width / 2
    if x0 != x1 and y0 != y1:
        raise Failure(f"diagonal wire from ({x0} {y0}) to ({x1} {y1})")
    if (x0, y0) > (x1, y1):
        (x0, y0, extension0), (x1, y1, extension1) = end, start
    if extension0 is None:
        extension0 = half
    if extension1 is None:
        extension1 = half
    if x0 == x1 and y0 != y1:
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)


def read_point(tokens, index, last):
    if tokens[index] != "(":
        raise Failure(f"expected a point at '{' '.join(tokens[index:index + 6])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), close + 1


def net_shapes(name, tokens, design, library, widths):
    shapes = defaultdict(list)
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        if layer not in library.layers or library.layers[layer].kind != "ROUTING":
            raise Failure(f"net {name}: unknown routing layer {layer}")
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[index] in ("TAPERRULE", "STYLE"):
                raise Failure(f"net {name}: {tokens[index]} is not measured by this generator")
            index += 1 if tokens[index] == "TAPER" else 2
        last, index = read_point(tokens, index, None)
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "MASK":
                index += 2
            elif token == "(":
                point, index = read_point(tokens, index, last)
                shapes[layer].append(segment(last, point, widths[layer]))
                last = point
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                shapes[layer].append((last[0] + values[0], last[1] + values[1],
                                      last[0] + values[2], last[1] + values[3]))
                index += 7
            elif token == "VIRTUAL":
                last, index = read_point(tokens, index + 1, last)
            else:
                # Place a via and carry on from its other metal
                via = design.vias.get(token)
                scale = 1
                if via is None and token in library.vias:
                    via = library.vias[token]
                    scale = design.units
                if via is None:
                    raise Failure(f"net {name}: unknown via {token}")
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    if tokens[index] != "N":
                        raise Failure(f"net {name}: via {token} turned {tokens[index]} is not measured")
                    index += 1
                metals = []
                for via_layer, (x0, y0, x1, y1) in via:
                    shapes[via_layer].append((last[0] + x0 * scale, last[1] + y0 * scale,
                                              last[0] + x1 * scale, last[1] + y1 * scale))
                    if library.layers.get(via_layer) and library.layers[via_layer].kind == "ROUTING" \
                            and via_layer not in metals:
                        metals.append(via_layer)
                if layer not in metals:
                    raise Failure(f"net {name}: via {token} does not land on {layer}")
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
    return shapes


def placed_rects(name, placement, cell_pin, size, units):
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", placement)
    if not place:
        raise Failure(f"instance {name} is not placed")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    width, height = size
    flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
    if orientation not in flips:
        raise Failure(f"instance {name} is turned {orientation}, which this generator does not handle")
    mirror_x, mirror_y = flips[orientation]
    rects = []
    for layer, rect in cell_pin.rects:
        if rect is None:
            raise Failure(f"pin {cell_pin.name} of instance {name} has a POLYGON, which is not measured")
        x0, y0, x1, y1 = rect
        if mirror_x:
            x0, x1 = width - x1, width - x0
        if mirror_y:
            y0, y1 = height - y1, height - y0
        rects.append((layer, (x + round(x0 * units), y + round(y0 * units),
                              x + round(x1 * units), y + round(y1 * units))))
    return rects


def joined_figures(shapes, seeds, terminals, library):
    stack = [layer.name for layer in sorted(library.layers.values(), key=lambda item: item.index)
             if layer.kind in ("ROUTING", "CUT")]
    level = {name: position for position, name in enumerate(stack)}
    items = [(level[layer], rect, None) for layer, rects in shapes.items() for rect in rects]
    items += [(level[layer], rect, "seed") for layer, rect in seeds]
    for terminal, (rects, _, _) in enumerate(terminals):
        items += [(level[layer], rect, terminal) for layer, rect in rects]

    def touch(first, second):
        (level_a, a, _), (level_b, b, _) = first, second
        if abs(level_a - level_b) > 1:
            return False
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]

    # Join the shapes from the lowest layer up, and see what the port reaches at each layer
    figures = {}
    for top in range(min(item[0] for item in items), max(item[0] for item in items) + 1):
        subset = [item for item in items if item[0] <= top]
        parent = list(range(len(subset)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first in range(len(subset)):
            for second in range(first + 1, len(subset)):
                if touch(subset[first], subset[second]):
                    parent[find(first)] = find(second)
        roots = {find(node) for node, item in enumerate(subset) if item[2] == "seed"}
        joined = [item for node, item in enumerate(subset) if find(node) in roots]
        reached = {item[2] for item in joined if isinstance(item[2], int)}
        figures[stack[top]] = {
            "area": union_area([item[1] for item in joined if item[0] == top and not isinstance(item[2], int)]),
            "gate": sum(terminals[terminal][1] for terminal in reached),
            "diff": sum(terminals[terminal][2] for terminal in reached),
            "reached": len(reached),
        }
    return figures


# Sum up one port's net

def port_figures(port_name, design, library):
    pin = design.pins[port_name]
    net_name = pin["net"]
    chunk = design.nets.get(net_name)
    if chunk is None:
        raise Failure(f"port {port_name}: net {net_name} is not in the DEF's NETS")
    tokens = chunk.split()

    # Collect the cells on the net
    figures = {"net": net_name, "gate": 0.0, "diff": 0.0, "diodes": 0, "other_ports": []}
    terminals = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        instance, terminal = tokens[index + 1], tokens[index + 2]
        index = close + 1
        if instance == "PIN":
            if unescape(terminal) != port_name:
                figures["other_ports"].append(unescape(terminal))
            continue
        if instance == "*":
            raise Failure(f"port {port_name}: net {net_name} joins every {terminal} pin ('*'), "
                          f"which cannot be resolved")
        if instance not in design.components:
            raise Failure(f"port {port_name}: instance {instance} on net {net_name} is not in COMPONENTS")
        master, placement = design.components[instance]
        if master not in library.macros:
            raise Failure(f"port {port_name}: cell {master} of {instance} is in none of the cell LEFs")
        cell_pin = library.macros[master].get(terminal)
        if cell_pin is None:
            raise Failure(f"port {port_name}: cell {master} has no pin {terminal}")
        other_models = [model for model in cell_pin.gate if model != MODEL]
        if other_models:
            raise Failure(f"port {port_name}: {master}/{terminal} has gate area under {other_models[0]}, "
                          f"and the technology states rules for {MODEL} only")

        # Take the largest entry of a pin, since the kit states the same gate once for each layer that
        # reaches it (sg13g2_sdfbbp_1 D) and a sum would count it twice
        gate = max(cell_pin.gate.get(MODEL, [0.0]))
        diff = max(cell_pin.diff, default=0.0)
        figures["gate"] += gate
        figures["diff"] += diff
        diode = cell_pin.direction == "INPUT" or "ANTENNACELL" in library.classes.get(master, "")
        if diff > 0 and gate == 0 and diode:
            figures["diodes"] += 1
        rects = placed_rects(instance, placement, cell_pin, library.sizes[master], design.units)
        terminals.append((rects, gate, diff))

    # Draw the wires and vias at the net's own widths
    widths = {name: round(layer.width * design.units) for name, layer in library.layers.items()
              if layer.kind == "ROUTING" and layer.width}
    shapes = defaultdict(list)
    rest = options(tokens, index)
    for keyword, arguments in rest:
        if keyword == "NONDEFAULTRULE":
            if arguments[0] not in design.rules:
                raise Failure(f"port {port_name}: net {net_name} names the unknown rule {arguments[0]}")
            widths.update(design.rules[arguments[0]])
        elif keyword in ("VPIN", "SUBNET", "SHIELDNET", "MUSTJOIN"):
            raise Failure(f"port {port_name}: net {net_name} has a {keyword}, which this generator does not measure")
    for keyword, arguments in rest:
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for layer, rects in net_shapes(net_name, arguments, design, library, widths).items():
                shapes[layer].extend(rects)

    # Add the port's own shapes
    seeds = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
            seeds.append((layer, (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))))
    if not seeds:
        raise Failure(f"port {port_name}: the DEF gives the pin no placed shape")
    figures["pin layer"] = min((layer for layer, _ in seeds), key=lambda layer: library.layers[layer].index)
    used = list(shapes) + [layer for layer, _ in seeds] + [layer for rects, _, _ in terminals for layer, _ in rects]
    for layer in used:
        if library.layers.get(layer) is None or library.layers[layer].kind not in ("ROUTING", "CUT"):
            raise Failure(f"port {port_name}: shapes on {layer}, which the technology LEF does not define")

    # Count on each layer only what reaches the port through that layer and the ones below, since the
    # rest joins the port later and takes no charge with it while that layer is etched. Every cell
    # must be reached in the end, or the wiring was misread.
    figures["layers"] = joined_figures(shapes, seeds, terminals, library)
    highest = max(figures["layers"], key=lambda layer: library.layers[layer].index)
    if figures["layers"][highest]["reached"] != len(terminals):
        raise Failure(f"port {port_name}: the wiring of net {net_name} reaches "
                      f"{figures['layers'][highest]['reached']} of its {len(terminals)} cell pins")
    scale = design.units ** 2
    for values in figures["layers"].values():
        values["area"] /= scale
    return figures


# Write the figures into the abstract

def annotation(figures, library, indent):
    layers = sorted(figures["layers"], key=lambda name: library.layers[name].index)
    metals = [name for name in layers if library.layers[name].kind == "ROUTING"]
    lines = []
    for kind, keyword in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for name in layers:
            item = library.layers[name]
            area = figures["layers"][name]["area"]
            if item.kind == kind and item.rules & AREA_RULES and area > 0:
                lines.append(f"{indent}{keyword} {number(area)} LAYER {name} ;")

    # State only the diffusion that joins on the pin's own layer. OpenROAD's check reads ANTENNADIFFAREA
    # without its layer, so a driver or diode that reaches the pin through a higher layer would
    # protect the top's wires on the pin's layer in the check but not on the wafer.
    diff = figures["layers"][figures["pin layer"]]["diff"]
    if diff > 0:
        lines.append(f"{indent}ANTENNADIFFAREA {number(diff)} LAYER {figures['pin layer']} ;")
    gates = [f"{indent}  ANTENNAGATEAREA {number(figures['layers'][name]['gate'])} LAYER {name} ;"
             for name in metals if figures["layers"][name]["gate"] > 0]
    if gates:
        lines += [f"{indent}ANTENNAMODEL {MODEL} ;"] + gates
    return lines


def inside_ratio(figures, library):
    worst = 0.0
    total = 0.0
    for name in sorted(figures["layers"], key=lambda layer: library.layers[layer].index):
        values = figures["layers"][name]
        if library.layers[name].kind == "ROUTING" and values["gate"] > 0:
            total += values["area"] / values["gate"]
            worst = max(worst, total)
    return worst


def annotate(abstract_text, abstract_pins, design, library, header):
    counts = defaultdict(int)
    gate_total = 0.0
    worst = (0.0, None)
    annotations = {}
    for name, pin in abstract_pins.items():
        if pin.use in ("POWER", "GROUND"):
            counts["supply"] += 1
            continue
        if pin.antenna_statements:
            raise Failure(f"pin {name} of the abstract already has antenna statements: give the raw abstract")
        if name not in design.pins:
            raise Failure(f"pin {name} of the abstract is not a pin of the DEF")
        if design.pins[name]["net"] is None:
            counts["no net"] += 1
            continue
        if design.pins[name]["net"] in design.special_nets and design.pins[name]["net"] not in design.nets:
            counts["supply"] += 1
            continue
        figures = port_figures(name, design, library)
        if figures["other_ports"]:
            say(f"note: {name} shares net {figures['net']} with {', '.join(figures['other_ports'])}")
        if pin.direction == "INPUT":
            counts["inputs"] += 1
            gate_total += figures["gate"]
            if figures["gate"] == 0:
                counts["inputs without gate"] += 1
            if figures["diodes"]:
                counts["inputs with diodes"] += 1
            if figures["diff"] > figures["layers"][figures["pin layer"]]["diff"]:
                counts["inputs with diffusion above"] += 1
            if not figures["diodes"] and figures["gate"] > 0:
                ratio = inside_ratio(figures, library)
                if ratio > worst[0]:
                    worst = (ratio, name)
        else:
            counts["outputs"] += 1
            if figures["diff"] == 0:
                counts["outputs without diffusion"] += 1
            elif figures["diff"] > figures["layers"][figures["pin layer"]]["diff"]:
                counts["outputs with diffusion above"] += 1
        annotations[name] = figures

    # Insert each pin's lines ahead of its first PORT, keeping the abstract's own text
    output = [header]
    current = None
    done = set()
    for line in abstract_text.splitlines():
        match = re.match(r"^(\s*)PIN\s+(\S+)\s*$", line)
        if match:
            current = match.group(2)
        elif re.match(r"^\s*PORT\s*$", line) and current in annotations and current not in done:
            indent = re.match(r"^(\s*)", line).group(1)
            output.extend(annotation(annotations[current], library, indent))
            done.add(current)
        output.append(line)
    missing = set(annotations) - done
    if missing:
        raise Failure(f"no PORT found in the abstract for pins {', '.join(sorted(missing))}")
    for other in design.pins:
        if design.pins[other]["use"] not in ("POWER", "GROUND") and other not in abstract_pins:
            raise Failure(f"DEF pin {other} is not a pin of the abstract")
    return "\n".join(output) + "\n", counts, gate_total, worst


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write a block's abstract LEF again with the antenna figures of every signal pin, "
                    "taken from the routed DEF and the cells' LEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--abstract", required=True, help="abstract LEF as write_abstract_lef wrote it")
    parser.add_argument("--out", required=True, help="annotated abstract")
    args = parser.parse_args(argv)

    try:
        library = Library()
        for path in args.cell_lef:
            read_lef(library, path)
        say(f"read {len(library.layers)} layers, {len(library.vias)} vias and {len(library.macros)} cells "
            f"from {len(args.cell_lef)} LEFs")
        if not any(layer.rules & AREA_RULES for layer in library.layers.values()):
            raise Failure("no layer of the LEFs states an antenna area rule: give the technology LEF")
        if any(layer.rules & SIDE_RULES for layer in library.layers.values()):
            raise Failure("the technology states side-area rules, which this generator does not measure")

        abstract_text = Path(args.abstract).read_text()
        abstract = read_lef(Library(), args.abstract)
        if len(abstract.macros) != 1:
            raise Failure(f"{args.abstract}: expected one MACRO, found {len(abstract.macros)}")
        block, abstract_pins = next(iter(abstract.macros.items()))
        say(f"abstract of {block}: {len(abstract_pins)} pins")

        design = read_def(args.def_file)
        say(f"DEF: {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets")

        header = f"# Generated by {GENERATOR} from {args.def_file} and {args.abstract}. Do not edit."
        text, counts, gate_total, worst = annotate(abstract_text, abstract_pins, design, library, header)
    except (Failure, OSError, ValueError, IndexError) as error:
        say(f"FAIL: {error}")
        return 1

    Path(args.out).write_text(text)
    say(f"annotated {counts['inputs']} inputs and {counts['outputs']} outputs; "
        f"left {counts['supply']} supply pins and {counts['no net']} pins without a net")
    say(f"gate area on the inputs: {gate_total:.4f} um2 in all")
    say(f"inputs with a diode inside: {counts['inputs with diodes']}")
    say(f"pins whose diode or driver joins above the pin's layer, left without that diffusion: "
        f"{counts['inputs with diffusion above']} inputs, {counts['outputs with diffusion above']} outputs")
    if counts["inputs without gate"]:
        say(f"inputs that reach no gate: {counts['inputs without gate']}")
    if counts["outputs without diffusion"]:
        say(f"outputs without a driver's diffusion: {counts['outputs without diffusion']}")
    if worst[1]:
        say(f"largest cumulative ratio of the block's own metal, on an input without a diode: "
            f"{worst[0]:.1f} ({worst[1]})")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
