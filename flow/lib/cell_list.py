#!/usr/bin/env python3
# Approved cell list

import argparse
import hashlib
import itertools
import os
import re
import sys
from pathlib import Path

INVERTING_FAMILIES = "NAND, NOR, AOI, OAI"
DELAY_RATIO = 2.0


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    stream = list(tokens(text))
    if not stream:
        raise LibertyError(f"{path}: empty file")
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced closing brace")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise LibertyError(f"{path}: truncated at '{word}'")
        following = stream[index + 1]
        if following == ":":
            end = index + 2
            value = []
            while end < len(stream) and stream[end] not in (";", "}"):
                value.append(unquote(stream[end]))
                end += 1
            stack[-1].attributes[word] = " ".join(value)
            index = end + 1 if end < len(stream) and stream[end] == ";" else end
            continue
        if following == "(":
            end = index + 2
            args = []
            while end < len(stream) and stream[end] != ")":
                if stream[end] != ",":
                    args.append(unquote(stream[end]))
                end += 1
            if end >= len(stream):
                raise LibertyError(f"{path}: unclosed argument list of '{word}'")
            end += 1
            if end < len(stream) and stream[end] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(word, args)
                index = end + 1 if end < len(stream) and stream[end] == ";" else end
            continue
        raise LibertyError(f"{path}: unexpected '{word}' before '{following}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} group(s) left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# Liberty boolean functions

class Function:
    def __init__(self, text):
        self.text = text
        self.words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^]", text)
        stripped = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^\s]", "", text)
        if stripped:
            raise LibertyError(f"function '{text}': cannot read '{stripped}'")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.words):
            raise LibertyError(f"function '{text}': trailing '{' '.join(self.words[self.position:])}'")

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise LibertyError(f"function '{self.text}': ends early")
        self.position += 1
        return word

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        word = self.take()
        if word == "!":
            node = ("not", self.parse_unary())
        elif word == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError(f"function '{self.text}': unbalanced parenthesis")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif re.match(r"[A-Za-z_]", word):
            node = ("pin", word)
        else:
            raise LibertyError(f"function '{self.text}': unexpected '{word}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def truth_table(function, inputs):
    table = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table[bits] = function.evaluate(dict(zip(inputs, bits)))
    return table


def cofactor(table, position, value):
    return {bits[:position] + bits[position + 1:]: out for bits, out in table.items() if bits[position] == value}


def depends_on(table, position):
    return cofactor(table, position, 0) != cofactor(table, position, 1)


def unateness(table, position):
    low = cofactor(table, position, 0)
    high = cofactor(table, position, 1)
    rises = any(high[bits] > low[bits] for bits in low)
    falls = any(high[bits] < low[bits] for bits in low)
    if rises and falls:
        return "binate"
    return "positive" if rises else "negative" if falls else "none"


def is_plain_input(table, width):
    for position in range(width):
        if all(out == bits[position] for bits, out in table.items()):
            return True
    return False


def is_selector(table, width):
    if width < 3:
        return False
    for position in range(width):
        low = cofactor(table, position, 0)
        high = cofactor(table, position, 1)
        if low == high:
            continue
        if all(is_plain_input(part, width - 1) or is_selector(part, width - 1) for part in (low, high)):
            return True
    return False


def adder_kind(outputs, width):
    parity = [table for table in outputs.values() if all(out == sum(bits) % 2 for bits, out in table.items())]
    majority = [table for table in outputs.values() if all(out == int(sum(bits) * 2 > width) for bits, out in table.items())]
    both = [table for table in outputs.values() if all(out == int(sum(bits) == width) for bits, out in table.items())]
    if parity and width == 3 and majority:
        return "full adder"
    if parity and width == 2 and both:
        return "half adder"
    return None


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def first_delay(pin):
    for timing in pin.children("timing"):
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.children(kind):
                values = table.attributes.get("values")
                if values:
                    first = re.split(r"[,\s]+", " ".join(values).strip())[0]
                    return float(first)
    return None


def classify(library):
    """Return {cell: reason} for the removed cells and notes on each rule."""
    removed = {}
    adders = []
    buffers = {}
    cells = library.children("cell")
    if not cells:
        raise LibertyError("the library holds no cell")
    for cell in cells:
        name = cell.name()
        sequential = any(cell.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"))
        if sequential or "clock_gating_integrated_cell" in cell.attributes:
            continue
        pins = [pin for pin in cell.children("pin")]
        inputs = [pin.name() for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output" and "function" in pin.attributes]
        if not outputs or any("three_state" in pin.attributes for pin in outputs):
            continue
        tables = {}
        for pin in outputs:
            function = Function(pin.attributes["function"])
            unknown = function.pins() - set(inputs)
            if unknown:
                raise LibertyError(f"{name}/{pin.name()}: function names unknown pins {sorted(unknown)}")
            tables[pin.name()] = truth_table(function, inputs)
        width = len(inputs)

        kind = adder_kind(tables, width)
        if kind:
            adders.append(name)
            removed[name] = kind
            continue

        if width >= 4:
            removed[name] = f"combinational, {width} logic inputs"
            continue

        if len(tables) != 1:
            continue
        table = next(iter(tables.values()))
        drive = drive_strength(name)

        if width == 1 and all(out == bits[0] for bits, out in table.items()):
            delay = first_delay(outputs[0])
            if delay is not None:
                buffers[name] = delay
            continue

        if drive == 1 and width >= 2:
            senses = [unateness(table, position) for position in range(width)]
            if all(sense in ("positive", "negative") for sense in senses) and "negative" in senses:
                removed[name] = f"drive 1, inverting unate ({INVERTING_FAMILIES})"
                continue
            if is_selector(table, width):
                removed[name] = "drive 1, multiplexer"
                continue

    if buffers:
        fastest = min(buffers.values())
        for name, delay in buffers.items():
            if delay > DELAY_RATIO * fastest:
                removed[name] = f"delay cell, {delay / fastest:.1f}x the fastest buffer"
    return removed, adders, buffers


# Rules of the approved cell list, by the start of the reason that classify() gives
RULES = [
    ("full adder", "full- and half-adder cells"),
    ("half adder", "full- and half-adder cells"),
    ("combinational,", "cells with four or more logic inputs"),
    ("drive 1,", "drive-1 NAND, NOR, AOI, OAI and mux cells"),
    ("delay cell", "delay cells"),
]


def rule_of(reason):
    for start, rule in RULES:
        if reason.startswith(start):
            return rule
    raise LibertyError(f"no rule gives the reason '{reason}'")


def rules_record(liberty, library, removed, kit_dont_use):
    """The removed cells with their rules, as a reStructuredText page."""
    digest = hashlib.sha256(Path(liberty).read_bytes()).hexdigest()
    order = [rule for _, rule in RULES]
    rows = sorted(((rule_of(reason), name, reason) for name, reason in removed.items()),
                  key=lambda row: (order.index(row[0]), row[1]))
    lines = [
        f".. Generated by flow/lib/cell_list.py from {Path(liberty).name}; do not edit.",
        "",
        "Removed cells",
        "=============",
        "",
        f"The approved cells are the {len(library.children('cell'))} cells of the library {library.name()}",
        f"less the {len(removed)} cells below, which flow/lib/cell_list.py finds in the Liberty file",
        f"{Path(liberty).name} (SHA-256 {digest}).",
        f"The flow's dont_use list holds these cells and the {len(set(kit_dont_use) - set(removed))} that the kit marks",
        "dont_use itself.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rule",
        "     - Cells removed",
    ]
    for rule in dict.fromkeys(order):
        lines += [f"   * - {rule}", f"     - {sum(1 for row in rows if row[0] == rule)}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Rule",
        "     - Found in the Liberty",
    ]
    for rule, name, reason in rows:
        lines += [f"   * - ``{name}``", f"     - {rule}", f"     - {reason}"]
    return "\n".join(lines) + "\n"


# Write through a temporary file, so that a stage reading the list never sees half of it
def write_whole(path, text):
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Derive the removed and dont_use cell lists from a Liberty file.")
    parser.add_argument("liberty", help="standard-cell Liberty file")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--rules", help="also write the removed cells with their rules to this reStructuredText file")
    args = parser.parse_args(argv)

    try:
        print(f"cell_list: reading {args.liberty}")
        library = parse_liberty(args.liberty)
        removed, adders, buffers = classify(library)
    except (OSError, LibertyError) as error:
        print(f"cell_list: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"cell_list: {len(library.children('cell'))} cells in library {library.name()}")
    if not adders:
        print("cell_list: rule adders: no full- or half-adder cell found")
    for name in sorted(removed):
        print(f"cell_list: remove {name:24s} {removed[name]}")
    if not removed:
        print("cell_list: FAIL: no cell removed, the library does not look like a standard-cell library", file=sys.stderr)
        return 1

    kit_dont_use = sorted(cell.name() for cell in library.children("cell")
                          if cell.attributes.get("dont_use") == "true")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_whole(out / "removed_cells.txt", "".join(f"{name}\n" for name in sorted(removed)))
    dont_use = sorted(set(removed) | set(kit_dont_use))
    write_whole(out / "dont_use.txt", "".join(f"{name}\n" for name in dont_use))
    print(f"cell_list: {len(removed)} removed, {len(dont_use)} dont_use, written to {out}")

    if args.rules:
        try:
            record = rules_record(args.liberty, library, removed, kit_dont_use)
        except (OSError, LibertyError) as error:
            print(f"cell_list: FAIL: {error}", file=sys.stderr)
            return 1
        write_whole(Path(args.rules), record)
        print(f"cell_list: removed cells with their rules written to {args.rules}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
