#!/usr/bin/env python3
# Partition abstract with pin access on its north and south edges

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from clip_abstract import ClipError, clip  # noqa: E402


def say(text):
    print(f"pin_access: {text}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the top's copy of a block's abstract LEF, clipped to the block's outline, so that no "
        "obstruction lies in front of the pins on its north and south edges.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layer", default="Metal2")
    args = parser.parse_args(argv)

    # The router reaches the scan pins from beyond the north and south edges. The obstruction that
    # covers a pin inside the edge does not stop it, but the one that write_abstract_lef
    # -bloat_occupied_layers draws 0.22 um beyond the edges does (DRT-0073). Clipped to the outline,
    # the copy gives the same 479 access points on the partition's pins as the earlier copy, which
    # only opened 1.2 um in front of each pin.
    try:
        text = clip(Path(args.lef).read_text(), args.lef)
    except (ClipError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    if text is None:
        say(f"FAIL: {args.lef} could not be clipped")
        return 1

    # Find the pins on the layer at each edge
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        say(f"FAIL: no SIZE in {args.lef}")
        return 1
    height = Fraction(size.group(2))
    edges = {"south": [], "north": []}
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        for layer, body in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT[^;]*;\n)+)", pin.group(2)):
            if layer != args.layer:
                continue
            for _, y0, _, y1 in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body):
                if Fraction(y0) == 0:
                    edges["south"].append(pin.group(1))
                if Fraction(y1) == height:
                    edges["north"].append(pin.group(1))
    if not edges["south"] and not edges["north"]:
        say(f"FAIL: no {args.layer} pin reaches the north or south edge of {args.lef}")
        return 1

    Path(args.out).write_text(text)
    say(f"{args.out}: {len(edges['south'])} south and {len(edges['north'])} north {args.layer} pins reached "
        f"from beyond the edge, block {size.group(1)} x {size.group(2)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
