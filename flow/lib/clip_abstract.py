#!/usr/bin/env python3
# Abstract clipped to its outline

import argparse
import re
import sys
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

SIDES = ("west", "south", "east", "north")


class ClipError(Exception):
    pass


def say(text):
    print(f"clip_abstract: {text}", flush=True)


# Write a LEF value as its shortest exact decimal
def lef_number(value):
    value = Fraction(value)
    for places in range(9):
        if (value * 10 ** places).denominator == 1:
            text = f"{float(value):.{places}f}" if places else str(int(value))
            if Fraction(text) == value:
                return text
    raise ClipError(f"{value} has no short decimal form")


class Statement:
    def __init__(self, words, start, end, line):
        self.words = [word for word, _, _ in words]
        self.starts = [begin for _, begin, _ in words]
        self.start = start
        self.end = end
        self.line = line


class Abstract:
    """A LEF as statements with their places in the text, so that edits leave the rest untouched."""

    def __init__(self, text, name):
        self.text = text
        self.name = name
        self.tokens = [(match.group(), match.start(), match.end())
                       for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s]+', text) if not match.group().startswith("#")]
        self.position = 0
        self.edits = []

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, text):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ClipError(f"{self.name}:{self.line_of(offset)}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self):
        token = self.tokens[self.position] if self.position < len(self.tokens) else None
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.take()
            if token[0] == ";":
                return Statement(words, first[1], token[2], self.line_of(first[1]))
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.take()[0] == "END" and self.peek() == name:
                self.take()
                return

    # Read one PORT or OBS block, grouped by layer
    def geometry(self, opening):
        groups = []
        while True:
            token = self.take()
            if token[0] == "END":
                return {"start": opening[1], "end": token[2], "groups": groups}
            statement = self.statement(token)
            keyword = statement.words[0]
            if keyword == "LAYER":
                groups.append({"layer": statement.words[1], "statement": statement, "items": []})
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA", "WIDTH"):
                if not groups:
                    self.fail(f"{keyword} before any LAYER")
                groups[-1]["items"].append(statement)
            elif keyword == "CLASS" and not groups:
                continue
            else:
                self.fail(f"unexpected {keyword} in a PORT or OBS")

    def macro(self, name):
        macro = {"name": name, "size": None, "origin": (Fraction(0), Fraction(0)), "pins": [], "obs": []}
        while True:
            token = self.take()
            word = token[0]
            if word == "END":
                if self.take()[0] != name:
                    self.fail(f"END without its name in MACRO {name}")
                return macro
            if word == "PIN":
                pin = {"name": self.take()[0], "ports": []}
                while True:
                    inner = self.take()
                    if inner[0] == "END":
                        if self.take()[0] != pin["name"]:
                            self.fail(f"END without its name in PIN {pin['name']}")
                        break
                    if inner[0] == "PORT":
                        pin["ports"].append(self.geometry(inner))
                    else:
                        self.statement(inner)
                macro["pins"].append(pin)
            elif word == "OBS":
                macro["obs"].append(self.geometry(token))
            elif word == "DENSITY":
                while self.take()[0] != "END":
                    pass
            else:
                statement = self.statement(token)
                values = statement.words[1:]
                try:
                    if word == "SIZE" and len(values) == 3 and values[1] == "BY":
                        macro["size"] = (Fraction(values[0]), Fraction(values[2]))
                    elif word == "ORIGIN" and len(values) == 2:
                        macro["origin"] = (Fraction(values[0]), Fraction(values[1]))
                    elif word in ("SIZE", "ORIGIN"):
                        self.fail(f"unreadable {word} in MACRO {name}")
                except ValueError:
                    self.fail(f"unreadable {word} in MACRO {name}")

    def read(self):
        macros = []
        units = None
        while self.position < len(self.tokens):
            token = self.take()
            word = token[0]
            if word == "MACRO":
                name = self.take()[0]
                macros.append(self.macro(name))
            elif word == "END" and self.peek() == "LIBRARY":
                break
            elif word == "UNITS":
                while True:
                    inner = self.take()
                    if inner[0] == "END":
                        self.take()
                        break
                    statement = self.statement(inner)
                    if statement.words[:2] == ["DATABASE", "MICRONS"]:
                        units = int(statement.words[2])
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word)
            elif word in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(self.take()[0])
            else:
                self.statement(token)
        if not macros:
            self.fail("no MACRO")
        return macros, units

    # Remove a statement or block, with its whole line where it stands alone
    def remove(self, start, end):
        line_start = self.text.rfind("\n", 0, start) + 1
        line_end = self.text.find("\n", end)
        line_end = len(self.text) if line_end < 0 else line_end
        if not self.text[line_start:start].strip() and not self.text[end:line_end].strip():
            start, end = line_start, min(line_end + 1, len(self.text))
        self.edits.append((start, end, ""))

    # Take a shape statement's keyword and mask as written
    def prefix(self, statement):
        first_value = next(index for index, word in enumerate(statement.words)
                           if index > 0 and word != "MASK" and statement.words[index - 1] != "MASK")
        return self.text[statement.start:statement.starts[first_value]]

    def replace(self, statement, values):
        text = self.prefix(statement) + " ".join(lef_number(value) for value in values) + " ;"
        self.edits.append((statement.start, statement.end, text))

    def result(self):
        # Skip edits inside a removed block
        edits = [edit for edit in self.edits
                 if not any(other is not edit and other[2] == "" and other[0] <= edit[0] and edit[1] <= other[1]
                            and (other[0], other[1]) != (edit[0], edit[1]) for other in self.edits)]
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text


class Tally:
    def __init__(self):
        self.clipped = 0
        self.dropped = 0
        self.worst = dict.fromkeys(SIDES, Fraction(0))
        self.pins = set()

    def add(self, box, extent, dropped, pin):
        x0, y0, x1, y1 = box
        sx0, sy0, sx1, sy1 = extent
        for side, overshoot in zip(SIDES, (x0 - sx0, y0 - sy0, sx1 - x1, sy1 - y1)):
            self.worst[side] = max(self.worst[side], overshoot)
        if dropped:
            self.dropped += 1
        else:
            self.clipped += 1
        if pin:
            self.pins.add(pin)


def clip_polygon(points, box, units):
    import klayout.db as db
    if units is None:
        raise ClipError("a POLYGON or PATH that crosses the outline needs UNITS DATABASE MICRONS")
    scaled = []
    for x, y in points:
        sx, sy = x * units, y * units
        if sx.denominator != 1 or sy.denominator != 1:
            raise ClipError(f"point ({x}, {y}) is off the database grid")
        scaled.append(db.Point(int(sx), int(sy)))
    frame = db.Box(*(int(value * units) for value in box))
    pieces = db.Region(db.Polygon(scaled)) & db.Region(frame)
    return [[(Fraction(point.x, units), Fraction(point.y, units)) for point in polygon.each_point_hull()]
            for polygon in pieces.each()]


def clip_shape(abstract, statement, box, units, width):
    """Clip one shape statement; return its extent if it reached beyond the box, and the pieces left."""
    keyword = statement.words[0]
    if keyword == "VIA":
        raise ClipError(f"line {statement.line}: a VIA in an abstract cannot be clipped")
    words = statement.words[1:]
    if words[:1] == ["MASK"]:
        words = words[2:]
    if "ITERATE" in words:
        raise ClipError(f"line {statement.line}: {keyword} ITERATE cannot be clipped")
    try:
        values = [Fraction(word) for word in words]
    except ValueError:
        raise ClipError(f"line {statement.line}: unreadable {keyword}")
    if len(values) < 4 or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
        raise ClipError(f"line {statement.line}: unreadable {keyword}")
    points = list(zip(values[0::2], values[1::2]))
    xs, ys = [x for x, _ in points], [y for _, y in points]
    half = width / 2 if keyword == "PATH" else 0
    extent = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
    x0, y0, x1, y1 = box
    if extent[0] >= x0 and extent[1] >= y0 and extent[2] <= x1 and extent[3] <= y1:
        return None, 0

    # Drop shapes wholly outside or touching the outline only
    if extent[0] >= x1 or extent[2] <= x0 or extent[1] >= y1 or extent[3] <= y0:
        abstract.remove(statement.start, statement.end)
        return extent, 0

    if keyword == "RECT":
        clipped = (max(extent[0], x0), max(extent[1], y0), min(extent[2], x1), min(extent[3], y1))
        abstract.replace(statement, clipped)
        return extent, 1

    # Clip polygons, and paths as their outline, in KLayout
    if keyword == "PATH":
        import klayout.db as db
        if units is None:
            raise ClipError("a PATH that crosses the outline needs UNITS DATABASE MICRONS")
        path = db.DPath([db.DPoint(float(x), float(y)) for x, y in points], float(width), float(half), float(half))
        points = [(Fraction(round(point.x * units), units), Fraction(round(point.y * units), units))
                  for point in path.polygon().each_point_hull()]
    pieces = clip_polygon(points, box, units)
    if not pieces:
        abstract.remove(statement.start, statement.end)
        return extent, 0
    replacement = []
    prefix = abstract.prefix(statement).replace(keyword, "POLYGON", 1)
    indent = abstract.text[abstract.text.rfind("\n", 0, statement.start) + 1:statement.start]
    for piece in pieces:
        replacement.append(prefix + " ".join(f"{lef_number(x)} {lef_number(y)}" for x, y in piece) + " ;")
    abstract.edits.append((statement.start, statement.end, ("\n" + indent).join(replacement)))
    return extent, len(pieces)


def clip_block(abstract, block, box, units, tallies, kind, pin=None):
    """Clip one PORT or OBS block; return the number of shapes left in it."""
    kept_in_block = 0
    for group in block["groups"]:
        kept = 0
        width = Fraction(0)
        for statement in group["items"]:
            if statement.words[0] == "WIDTH":
                try:
                    width = Fraction(statement.words[1])
                except (IndexError, ValueError):
                    raise ClipError(f"line {statement.line}: unreadable WIDTH")
                continue
            extent, pieces = clip_shape(abstract, statement, box, units, width)
            if extent is None:
                kept += 1
                continue
            tallies[(group["layer"], kind)].add(box, extent, pieces == 0, pin)
            kept += pieces
        # Remove a layer with nothing left, and its WIDTH statements
        if kept == 0 and any(statement.words[0] != "WIDTH" for statement in group["items"]):
            abstract.remove(group["statement"].start, group["statement"].end)
            for statement in group["items"]:
                if statement.words[0] == "WIDTH":
                    abstract.remove(statement.start, statement.end)
        kept_in_block += kept
    return kept_in_block


def clip(text, name):
    """Return the abstract clipped to each macro's box, or None if a pin would be lost."""
    abstract = Abstract(text, name)
    macros, units = abstract.read()
    failed = False
    for macro in macros:
        if macro["size"] is None:
            raise ClipError(f"MACRO {macro['name']} has no SIZE")
        (width, height), (origin_x, origin_y) = macro["size"], macro["origin"]
        box = (-origin_x, -origin_y, width - origin_x, height - origin_y)
        tallies = defaultdict(Tally)

        # Clip pins first: a pin clipped away entirely would leave the router nothing to reach
        for pin in macro["pins"]:
            kept = 0
            for port in pin["ports"]:
                left = clip_block(abstract, port, box, units, tallies, "PIN", pin["name"])
                if left == 0 and port["groups"]:
                    abstract.remove(port["start"], port["end"])
                kept += left
            if kept == 0 and pin["ports"]:
                say(f"FAIL: MACRO {macro['name']} PIN {pin['name']} lies wholly outside its box")
                failed = True
        for block in macro["obs"]:
            if clip_block(abstract, block, box, units, tallies, "OBS") == 0 and block["groups"]:
                abstract.remove(block["start"], block["end"])

        # Report what was cut
        corners = " ".join(lef_number(value) for value in box)
        say(f"{name}: MACRO {macro['name']}, box {corners} um")
        for (layer, kind), tally in sorted(tallies.items()):
            sides = ", ".join(f"{side} {lef_number(tally.worst[side])}" for side in SIDES)
            pins = ""
            if tally.pins:
                pins = f"; pins {' '.join(sorted(tally.pins)[:6])}" + (" ..." if len(tally.pins) > 6 else "")
            say(f"  {layer} {kind}: {tally.clipped} clipped, {tally.dropped} dropped, cut back by {sides} um{pins}")
        if not tallies:
            say("  nothing beyond the box")
    return None if failed else abstract.result()


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Clip every PIN and OBS shape of an abstract LEF to its macro's SIZE box, dropping shapes "
        "that lie wholly outside, and leave every other statement as it is. The result is true only for a block "
        "whose layout lies inside its outline: otherwise the clipped obstruction hides shapes of the block from "
        "the router. The outline check judges the layout.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("out", type=Path, help="may be the input itself")
    args = parser.parse_args(argv)

    try:
        if not args.lef.is_file():
            raise ClipError(f"{args.lef} is missing")
        text = clip(args.lef.read_text(), str(args.lef))
    except ClipError as error:
        say(f"FAIL: {error}")
        return 1
    if text is None:
        return 1
    args.out.write_text(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
