#!/usr/bin/env python3
# Partition abstract with pin access on its north and south edges

import argparse
import re
import sys
from pathlib import Path

# Clearance on each side of a pin's centre, in um
WINDOW = 0.6


def say(text):
    print(f"pin_access: {text}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Copy a block's abstract LEF, opening its Metal2 obstruction beyond the north and "
        "south edges in front of each Metal2 pin there, so that the router can reach the pins.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layer", default="Metal2")
    args = parser.parse_args(argv)

    text = Path(args.lef).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))

    # Pin centres on the layer at each edge
    edges = {"south": [], "north": []}
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        for layer, body in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT[^;]*;\n)+)", pin.group(2)):
            if layer != args.layer:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body):
                centre = (float(x0) + float(x1)) / 2
                if float(y0) <= 0.0:
                    edges["south"].append(centre)
                if float(y1) >= height:
                    edges["north"].append(centre)

    # Split the layer's obstruction into the block's body and strips beyond the edges, with a gap
    # in front of each pin
    obstruction = re.search(r"(\n    LAYER %s ;\n)(     RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;\n)" % args.layer,
                            text[text.index("\n  OBS"):])
    if not obstruction:
        say(f"FAIL: no {args.layer} obstruction in {args.lef}")
        return 1
    x0, y0, x1, y1 = (float(value) for value in obstruction.group(3, 4, 5, 6))
    rects = [(x0, max(y0, 0.0), x1, min(y1, height))]
    for edge, low, high in (("south", y0, 0.0), ("north", height, y1)):
        if high <= low:
            continue
        start = x0
        for centre in sorted(edges[edge]):
            if centre - WINDOW > start:
                rects.append((start, low, centre - WINDOW, high))
            start = centre + WINDOW
        if start < x1:
            rects.append((start, low, x1, high))
    lines = "".join(f"     RECT  {a:g} {b:g} {c:g} {d:g} ;\n" for a, b, c, d in rects)
    start = text.index("\n  OBS") + obstruction.start(2)
    end = text.index("\n  OBS") + obstruction.end(2)
    Path(args.out).write_text(text[:start] + lines + text[end:])
    say(f"{args.out}: {len(edges['south'])} south and {len(edges['north'])} north {args.layer} pins opened, "
        f"block {width:g} x {height:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
