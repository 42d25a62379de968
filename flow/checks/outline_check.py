#!/usr/bin/env python3
# Outline check of layouts and abstracts

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from fractions import Fraction
from pathlib import Path

import klayout.db as db

SIDES = ("west", "south", "east", "north")
START = time.monotonic()


class CheckError(Exception):
    pass


def say(text):
    print(f"outline: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def decimal(value, places):
    return f"{float(value):.{places}f}"


# Write a LEF value as an exact decimal
def microns(value):
    value = Fraction(value)
    for places in range(7):
        if (value * 10 ** places).denominator == 1:
            return f"{float(value):.{places}f}" if places else str(int(value))
    return str(value)


def require_file(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise CheckError(f"{path} is empty")


class Finding:
    """Shapes of one layer that reach beyond the box, with the worst overshoot on each side."""

    def __init__(self):
        self.count = 0
        self.worst = dict.fromkeys(SIDES, 0)
        self.sources = Counter()

    def add(self, box, shape, source):
        x0, y0, x1, y1 = box
        sx0, sy0, sx1, sy1 = shape
        self.count += 1
        for side, overshoot in zip(SIDES, (x0 - sx0, y0 - sy0, sx1 - x1, sy1 - y1)):
            self.worst[side] = max(self.worst[side], overshoot)
        self.sources[source] += 1

    def describe(self, scale, places):
        if places is None:
            sides = ", ".join(f"{side} {microns(self.worst[side])}" for side in SIDES)
        else:
            sides = ", ".join(f"{side} {decimal(self.worst[side] * scale, places)}" for side in SIDES)
        sources = ", ".join(f"{name} {count}" for name, count in self.sources.most_common(4))
        if len(self.sources) > 4:
            sources += f", {len(self.sources) - 4} more"
        plural = "shape" if self.count == 1 else "shapes"
        return f"{self.count} {plural} outside, beyond {sides} um; in {sources}"


def outside(box, shape):
    x0, y0, x1, y1 = box
    sx0, sy0, sx1, sy1 = shape
    return sx0 < x0 or sy0 < y0 or sx1 > x1 or sy1 > y1


# Read the die box from the DEF header
def read_die(path):
    require_file(path)
    units = design = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if statement:
                statement += words
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 5 or not words[3].isdigit():
                    raise CheckError(f"{path}: unreadable UNITS line: {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                statement = words
            elif words[0] in ("ROW", "TRACKS", "GCELLGRID", "VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS") \
                    or words[:2] == ["END", "DESIGN"]:
                break
            if statement and statement[-1] == ";":
                break
    if not statement:
        raise CheckError(f"{path}: no DIEAREA before its first section")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(statement))
    xs = sorted({int(x) for x, _ in points})
    ys = sorted({int(y) for _, y in points})
    # A DIEAREA of more than two points is accepted only if it describes a rectangle
    if len(points) < 2 or len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
        raise CheckError(f"{path}: DIEAREA is not a rectangle: {' '.join(statement)}")
    return design, units, (xs[0], ys[0], xs[1], ys[1])


# Read layer names from the kit's layer properties
def read_layer_names(path):
    require_file(path)
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CheckError(f"{path}: no layer names")
    return names


def check_gds(path, def_path, names):
    design, def_units, def_box = read_die(def_path)
    require_file(path)
    say(f"{def_path}: design {design}, die ({def_box[0] / def_units:g}, {def_box[1] / def_units:g}) to "
        f"({def_box[2] / def_units:g}, {def_box[3] / def_units:g}) um")

    say(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    top = tops[0]
    if top.bbox().empty():
        raise CheckError(f"{path}: top cell {top.name} is empty")
    if top.name != design:
        raise CheckError(f"{path}: top cell {top.name}, but {def_path} describes {design}")

    # A cell that is referenced but not defined has no shapes to judge
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{path}: {len(ghosts)} cells without a layout ({' '.join(ghosts[:5])})")

    # Convert the die to layout units, exactly
    dbu = Fraction(str(layout.dbu))
    box = []
    for value in def_box:
        scaled = Fraction(value, def_units) / dbu
        if scaled.denominator != 1:
            raise CheckError(f"{def_path}: die coordinate {value} is off the {layout.dbu} um grid of {path}")
        box.append(int(scaled))
    die = db.Box(*box)
    places = max(0, len(str(dbu.denominator)) - 1)

    # Only shapes that touch the frame around the die can reach beyond it, so the iterator skips
    # every cell and shape that lies wholly inside.
    reach = top.bbox() + die
    frame = db.Region(reach.enlarged(1, 1)) - db.Region(die)
    findings = defaultdict(Finding)
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers += 1
        iterator = db.RecursiveShapeIterator(layout, top, index, frame, False)
        while not iterator.at_end():
            shape = iterator.shape()
            # The box of a text is its anchor point
            bbox = shape.bbox().transformed(iterator.trans())
            extent = (bbox.left, bbox.bottom, bbox.right, bbox.top)
            if outside(box, extent):
                key = (info.layer, info.datatype)
                label = f"{names.get(key, 'unnamed')} {info.layer}/{info.datatype}"
                if shape.is_text():
                    label += " text"
                findings[label].add(box, extent, layout.cell(iterator.cell_index()).name)
            iterator.next()
    say(f"{path}: top cell {top.name}, {layers} layers judged against the die")
    return findings, float(dbu), places


# Read every macro's shapes and box from an abstract
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for word in re.findall(r'"[^"]*"|\S+', line):
            if word.startswith("#"):
                break
            tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path.read_text())
        self.position = 0

    def fail(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            self.fail(f"not a number: {word}")

    def geometry(self, kind, shapes):
        layer = None
        width = Fraction(0)
        while True:
            word = self.take()
            if word == "END":
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
                continue
            if word == "WIDTH":
                width = self.number(words[0])
                continue
            if word == "CLASS":
                continue
            if word not in ("RECT", "POLYGON", "PATH"):
                self.fail(f"cannot judge {word} in {kind}")
            if layer is None:
                self.fail(f"{word} before any LAYER in {kind}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if "ITERATE" in words:
                self.fail(f"cannot judge {word} ITERATE in {kind}")
            values = [self.number(value) for value in words]
            if len(values) % 2 or len(values) < 2 or (word == "RECT" and len(values) != 4):
                self.fail(f"unreadable {word} in {kind}")
            xs, ys = values[0::2], values[1::2]
            # A LEF path is extended by half its width at its ends
            half = width / 2 if word == "PATH" else 0
            shapes.append((layer, kind, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))

    def macro(self, name):
        size = None
        origin = (Fraction(0), Fraction(0))
        shapes = []
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    self.fail(f"END without its name in MACRO {name}")
                break
            if word == "PIN":
                pin = self.take()
                while True:
                    inner = self.take()
                    if inner == "END":
                        if self.take() != pin:
                            self.fail(f"END without its name in PIN {pin}")
                        break
                    if inner == "PORT":
                        self.geometry(f"PIN {pin}", shapes)
                    else:
                        self.statement()
            elif word == "OBS":
                self.geometry("OBS", shapes)
            elif word == "DENSITY":
                while self.take() != "END":
                    pass
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"unreadable SIZE in MACRO {name}")
                size = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.fail(f"unreadable ORIGIN in MACRO {name}")
                origin = (self.number(words[0]), self.number(words[1]))
            else:
                self.statement()
        if size is None:
            self.fail(f"MACRO {name} has no SIZE")
        box = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
        return box, shapes

    def read(self):
        macros = {}
        while self.position < len(self.tokens):
            word = self.take()
            if word == "MACRO":
                name = self.take()
                macros[name] = self.macro(name)
            elif word == "END" and self.peek() == "LIBRARY":
                break
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word)
            elif word in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(self.take())
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                          "CLEARANCEMEASURE", "USEMINSPACING", "MAXVIASTACK", "FIXEDMASK"):
                self.statement()
            else:
                self.fail(f"unexpected {word}")
        if not macros:
            self.fail("no MACRO")
        return macros


def check_lef(path):
    require_file(path)
    say(f"reading {path}")
    results = []
    for name, (box, shapes) in LefReader(path).read().items():
        findings = defaultdict(Finding)
        for layer, kind, extent in shapes:
            if outside(box, extent):
                group = "PIN" if kind.startswith("PIN") else "OBS"
                findings[f"{layer} {group}"].add(box, extent, kind)
        corners = f"({microns(box[0])}, {microns(box[1])}) to ({microns(box[2])}, {microns(box[3])})"
        say(f"{path}: MACRO {name}, box {corners} um, {len(shapes)} shapes")
        results.append((name, findings))
    return results


def report(source, findings, scale, places):
    for label in sorted(findings):
        say(f"FAIL: {source}: {label}: {findings[label].describe(scale, places)}")
    if not findings:
        say(f"pass: {source}: nothing outside")
    return len(findings)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Fail on every shape of a level's layouts and abstracts that reaches beyond its die box. "
        "A GDS is judged against the DIEAREA of the level's DEF, in the GDS's database units; an abstract "
        "against each macro's SIZE and ORIGIN, as exact decimals. Every layer and datatype counts, pins, "
        "obstructions, fill and boundary layers included, and a text counts by its anchor point, so no layer "
        "is exempt. Files are told apart by their suffix (.def, .gds, .lef).")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "FILE"),
                        help="a level's name and its files: the DEF that gives the die with the GDS, and abstracts")
    parser.add_argument("--layer-names", type=Path, help="KLayout layer properties that name GDS layers")
    args = parser.parse_args(argv)

    failures = 0
    errors = 0
    names = {}
    if args.layer_names:
        try:
            names = read_layer_names(args.layer_names)
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1

    for name, *files in args.level:
        say(f"level {name}")
        paths = [Path(file) for file in files]
        kinds = defaultdict(list)
        for path in paths:
            kinds[path.suffix.lower()].append(path)
        unknown = [str(path) for path in paths if path.suffix.lower() not in (".def", ".gds", ".lef")]
        level_failed = False
        if not paths:
            say(f"FAIL: {name}: no files given")
            level_failed = True
        if unknown:
            say(f"FAIL: {name}: files of unknown kind: {' '.join(unknown)}")
            level_failed = True
        if kinds[".gds"] and len(kinds[".def"]) != 1:
            say(f"FAIL: {name}: a GDS needs exactly one DEF for its die, {len(kinds['.def'])} given")
            level_failed = True
        if kinds[".def"] and not kinds[".gds"]:
            say(f"FAIL: {name}: a DEF without a GDS to judge")
            level_failed = True

        # Judge layouts against the die
        if not level_failed:
            for gds in kinds[".gds"]:
                try:
                    findings, dbu, places = check_gds(gds, kinds[".def"][0], names)
                    failures += report(f"{name} {gds.name}", findings, dbu, places)
                except CheckError as error:
                    say(f"FAIL: {name}: {error}")
                    errors += 1

        # Judge abstracts against their own size
        for lef in kinds[".lef"]:
            try:
                for macro, findings in check_lef(lef):
                    failures += report(f"{name} {lef.name} MACRO {macro}", findings, 1, None)
            except CheckError as error:
                say(f"FAIL: {name}: {error}")
                errors += 1
        if level_failed:
            errors += 1

    if failures or errors:
        say(f"FAIL: {failures} {'layer' if failures == 1 else 'layers'} with shapes outside, "
            f"{errors} {'input' if errors == 1 else 'inputs'} that could not be judged")
        return 1
    say("PASS: every shape lies inside its die box")
    return 0


if __name__ == "__main__":
    sys.exit(main())
