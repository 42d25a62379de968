#!/usr/bin/env python3
"""Scale every capacitance of a SPEF by a factor.

Sign-off extracts once with the kit's nominal deck and times the slow corner with the
capacitance times 1.12 and the fast corner with it times 0.88, which its corner SPEF files carry
in their *C_UNIT line. The flow's own extractions hold the nominal values (*C_UNIT 1 PF), and the
flow scales a copy of each the same way before reading it. A file whose unit is not 1 PF is
refused, since it would be scaled twice.
"""

import argparse
import sys


def scale(source, target, factor):
    nets = 0
    caps = 0
    units = 0
    in_cap = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    raise SystemExit(f"scale_spef: FAIL: unparsed line: {stripped}")
                out.write(f"{parts[0]} {parts[1]} {float(parts[2]) * factor:.6g}\n")
                nets += 1
                in_cap = False
                continue
            if stripped.startswith("*C_UNIT"):
                # A file already scaled by its unit (sign-off writes its corners so) would be
                # scaled twice
                parts = stripped.split()
                if len(parts) != 3 or parts[2] != "PF" or float(parts[1]) != 1.0:
                    raise SystemExit(f"scale_spef: FAIL: {source} has '{stripped}', expected '*C_UNIT 1 PF'")
                units += 1
            if stripped.startswith("*"):
                in_cap = stripped.startswith("*CAP")
                out.write(line)
                continue
            if in_cap and stripped:
                parts = line.split()
                if len(parts) not in (3, 4):
                    raise SystemExit(f"scale_spef: FAIL: unparsed capacitance line: {stripped}")
                parts[-1] = f"{float(parts[-1]) * factor:.6g}"
                out.write(" ".join(parts) + "\n")
                caps += 1
                continue
            out.write(line)
    if units != 1:
        raise SystemExit(f"scale_spef: FAIL: {source} has {units} *C_UNIT lines, expected one")
    if not nets or not caps:
        raise SystemExit(f"scale_spef: FAIL: {source} has {nets} nets and {caps} capacitances")
    return nets, caps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args(argv)
    nets, caps = scale(args.source, args.target, args.factor)
    print(f"scale_spef: {args.target}: {nets} nets, {caps} capacitances times {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
