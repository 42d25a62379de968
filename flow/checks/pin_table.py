#!/usr/bin/env python3
# Pin table of a block from its LEF

import argparse
import re
import sys
from pathlib import Path

SIDES = ("west", "north", "east", "south")


def say(text):
    print(f"pin_table: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def number(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def read_lef(path):
    """Macro name, size and pins (name, direction, use, [(layer, x0, y0, x1, y1)]) of a one-macro LEF."""
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    if re.search(r"^\s*ORIGIN\s+(?!0+(\.0*)?\s+0+(\.0*)?\s*;)", text, re.M):
        fail(f"{path} has an ORIGIN other than 0 0")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                if layer is None or len(fields) != 5:
                    fail(f"unparsed shape of pin {name}: {line.strip()}")
                shapes.append((layer, *map(float, fields[1:5])))
            elif fields[0] in ("POLYGON", "VIA"):
                fail(f"pin {name} has a {fields[0]}, which this table does not describe")
        if not direction or not shapes:
            fail(f"pin {name} has no direction or no shape")
        pins.append((name, direction.group(1).lower(), use.group(1).lower() if use else "signal", shapes))
    if not pins:
        fail(f"no pins in {path}")
    return macros[0], float(size.group(1)), float(size.group(2)), pins


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = [name for name, hit in zip(SIDES, (x0 <= 0, y1 >= height, x1 >= width, y0 <= 0)) if hit]
    return touching[0] if len(touching) == 1 else None


def signal_row(name, direction, shapes, width, height):
    if len(shapes) != 1:
        fail(f"signal pin {name} has {len(shapes)} shapes, expected one")
    shape = shapes[0]
    where = side(shape, width, height)
    if where is None:
        fail(f"pin {name} does not sit on exactly one edge")
    layer, x0, y0, x1, y1 = shape
    return (SIDES.index(where), (y0 + y1) / 2 if where in ("west", "east") else (x0 + x1) / 2,
            [f"``{name}``", direction, where, layer, number((x0 + x1) / 2), number((y0 + y1) / 2),
             f"{number(x1 - x0)} x {number(y1 - y0)}"])


def supply_row(name, direction, shapes, width, height):
    """A supply pin drawn as straps across the die, with stubs at the edges."""
    layers = {shape[0] for shape in shapes}
    if len(layers) != 1:
        fail(f"supply pin {name} is on several layers: {sorted(layers)}")
    layer = layers.pop()
    vertical = [shape for shape in shapes if shape[4] - shape[2] >= 0.9 * height]
    horizontal = [shape for shape in shapes if shape[3] - shape[1] >= 0.9 * width]
    straps = vertical or horizontal
    if not straps or (vertical and horizontal):
        rows = [f"``{name}``", direction, "edge stubs", layer, "-", "-", f"{len(shapes)} shapes"]
        return (len(SIDES), 0.0, rows)
    across = sorted({round((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2, 3) for shape in straps})
    thickness = {round(shape[3] - shape[1] if vertical else shape[4] - shape[2], 3) for shape in straps}
    low = min(shape[2] if vertical else shape[1] for shape in straps)
    high = max(shape[4] if vertical else shape[3] for shape in straps)
    steps = {round(b - a, 3) for a, b in zip(across, across[1:])}
    pitch = f", every {number(steps.pop())}" if len(steps) == 1 else ""
    spread = f"{number(across[0])} to {number(across[-1])}{pitch}"
    span = f"{number(low)} to {number(high)}"
    size = f"{'/'.join(number(value) for value in sorted(thickness))} wide, {len(across)} straps"
    x_column, y_column = (spread, span) if vertical else (span, spread)
    return (len(SIDES), 0.0, [f"``{name}``", direction, "across the die", layer, x_column, y_column, size])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the pin table of a block, as an .rst include, from its LEF.")
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args(argv)

    macro, width, height, pins = read_lef(args.lef)
    say(f"{args.lef}: {macro}, {number(width)} x {number(height)} um, {len(pins)} pins")

    rows = []
    for name, direction, use, shapes in pins:
        if use in ("power", "ground"):
            rows.append(supply_row(name, direction, shapes, width, height))
        else:
            rows.append(signal_row(name, direction, shapes, width, height))
    rows.sort(key=lambda row: (row[0], row[1], row[2][0]))

    counts = {where: sum(1 for row in rows if row[2][2] == where) for where in SIDES}
    lines = [
        f".. Generated by flow/checks/pin_table.py from {Path(args.lef).name} (make handoff-doc). Do not edit.",
        "",
        f".. list-table:: Pins of ``{macro}``, {number(width)} x {number(height)} um, origin at the south-west corner",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Side",
        "     - Layer",
        "     - Centre x (um)",
        "     - Centre y (um)",
        "     - Size (um)",
    ]
    for _, _, cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}: " + ", ".join(f"{counts[where]} {where}" for where in SIDES)
        + f", {len(rows) - sum(counts.values())} supplies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
