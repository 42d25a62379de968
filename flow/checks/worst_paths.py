#!/usr/bin/env python3
"""Write the worst path of each mode and level from the whole sign-off runs' timing reports.

Writes runs/paths_worst.txt: for the ECO top and each level, mode and report (setup at the slow
corner, hold at the fast corner), the path with the least slack in the report. A missing report or one with no
path that parses is written as such, and makes the script fail.
"""

import re
import sys
from pathlib import Path

LEVELS = (("dbbc_bank_eco1", "build/signoff_full_eco1"), ("dbbc_bank", "build/signoff_full_bank"),
          ("dbbc_if", "build/signoff_full_if"))
REPORTS = (("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold"))
PATH = re.compile(r"Startpoint:.*?\n\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.S)


def main():
    out = ["Worst path of each mode and level, from the whole sign-off runs: the path with the least slack\n",
           "in each setup report (slow corner) and hold report (fast corner). Written by\n",
           "flow/checks/worst_paths.py from the reports in build/signoff_full_eco1 (the channel enable ECO top),\n",
           "build/signoff_full_bank and build/signoff_full_if.\n\n"]
    missing = 0
    for level, base in LEVELS:
        for mode in ("func", "shift"):
            for corner, kind in REPORTS:
                report = Path(base) / "timing" / mode / corner / f"{kind}.rpt"
                if not report.exists():
                    out.append(f"== {level} {mode} {corner} {kind}: report missing\n\n")
                    missing += 1
                    continue
                paths = [(float(m.group(1)), m.group(0)) for m in PATH.finditer(report.read_text())]
                if not paths:
                    out.append(f"== {level} {mode} {corner} {kind}: no path parsed\n\n")
                    missing += 1
                    continue
                slack, text = min(paths, key=lambda item: item[0])
                out.append(f"== {level} {mode} {corner} {kind}: slack {slack:+.3f} ns, least of {len(paths)} paths in the report\n")
                out.append(text + "\n\n")
    Path("runs/paths_worst.txt").write_text("".join(out))
    print(f"worst_paths: wrote runs/paths_worst.txt, {missing} reports missing or unparsed")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
