#!/usr/bin/env python3
"""The strict antenna report on three small layouts: two that must fail and one that must pass

Two layouts hold one transistor gate of 1 um2 (GatPoly over Activ), contacted on its poly to a
Metal1 plate and nothing else, so that no diffusion protects it. The bad plate is 300 um2, a
ratio of 300 against the limit of 200; the good one is 0.48 um2. The third layout holds the good
plate and no gate, so the deck judges nothing. flow/checks/antenna_strict.py must stop with FAIL
on the first and third and say PASS on the second. Needs klayout on PATH and the klayout module
in the Python that runs this script ($PYTHON_EXE).
"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def layout(path, plate, gate=True):
    top = db.Layout()
    top.dbu = 0.001
    cell = top.create_cell("ONEGATE")

    def box(name, x0, y0, x1, y1):
        layer = top.layer(*LAYERS[name])
        cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    if gate:
        box("Activ", 0.0, 0.0, 1.0, 2.0)
        box("GatPoly", 0.25, -0.5, 0.75, 3.0)
        box("Cont", 0.42, 2.5, 0.58, 2.66)
    box("Metal1", *plate)
    top.write(str(path))


def run(script, gds, out):
    result = subprocess.run([sys.executable, str(script), str(gds), "--top", "ONEGATE", "--out", str(out)],
                            capture_output=True, text=True)
    said = result.stdout + result.stderr
    print(said, end="")
    return result.returncode, said


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    script = Path(__file__).resolve().parents[2] / "flow" / "checks" / "antenna_strict.py"
    args.work.mkdir(parents=True, exist_ok=True)
    cases = [("bad", (0.0, 2.3, 15.0, 22.3), True, 1, "antenna-strict: FAIL: 1 gate shapes over"),
             ("good", (0.2, 2.3, 1.0, 2.9), True, 0, "antenna-strict: PASS"),
             ("nogate", (0.2, 2.3, 1.0, 2.9), False, 1, "no gate poly read")]
    failed = []
    for name, plate, gate, code, expected in cases:
        gds = args.work / ("%s.gds" % name)
        layout(gds, plate, gate)
        returncode, said = run(script, gds, args.work / name)
        if returncode != code or expected not in said:
            failed.append("%s: exit %d, expected %d with '%s'" % (name, returncode, code, expected))
    for line in failed:
        print("antenna-strict-test: FAIL: %s" % line)
    if failed:
        return 1
    print("antenna-strict-test: PASS: the 300 um2 plate failed, the 0.48 um2 plate passed and the layout without a gate failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
