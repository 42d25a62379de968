#!/usr/bin/env python3
"""Antenna ratios without diffusion credit"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def say(text):
    print(text, flush=True)


# Copy the kit's antenna deck so that only a diode of more than 0.16 um2 protects a gate. The kit's
# deck relaxes the limit for any net that reaches diffusion on some layer, also through a metal
# above the one being judged, so a gate on a long lower-metal run passes with the driver's drain
# as its diode.
def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    edits = [("area(d) > 0.16 ? 1 : 0", "0"),
             ("{ var =>", '{ "d" => diode, var =>')]
    for old, new in edits:
        if old not in text:
            raise RuntimeError("%s: '%s' not found; the deck has changed" % (kit_deck, old))
        text = text.replace(old, new)
    text, count = re.subn(r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", text)
    if count == 0:
        raise RuntimeError("%s: no ratio expression found" % kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", "script_dir = '%s'" % kit_deck.parent, text, flags=re.M)
    if count != 1:
        raise RuntimeError("%s: script_dir set %d times, expected once" % (kit_deck, count))
    out.write_text(text)


# Worst cumulative ratio at each gate in the report
def gates(report):
    worst = {}
    for item in ElementTree.parse(report).getroot().iter("item"):
        rule = item.find("category").text.strip("'")
        values = [value.text for value in item.iter("value")]
        polygon = values[0]
        ratios = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if not match:
                raise RuntimeError("unparsed value in %s: %s" % (report, value))
            ratios[match.group(1)] = float(match.group(2))
        ratio = max([0.0] + [number for name, number in ratios.items() if name.startswith("sum_")])
        if ratio == 0.0:
            ratio = max(number for name, number in ratios.items() if name.endswith("_ratio"))
        best = worst.get(polygon, (0.0, set()))
        worst[polygon] = (max(best[0], ratio), best[1] | {rule})
    return worst


# The deck's log must show gates read and every cumulative metal rule run: the report lists only
# the gates at or over a limit, so an empty report alone does not show that anything was judged
def ran_through(log):
    text = log.read_text()
    match = re.search(r"gatpoly_drw has (\d+) polygons", text)
    if not match or int(match.group(1)) == 0:
        raise RuntimeError("%s: no gate poly read" % log)
    for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        for rule in ("Ant.b", "Ant.e"):
            if "Executing %s_%s" % (rule, metal) not in text:
                raise RuntimeError("%s: rule %s_%s not run" % (log, rule, metal))
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck without diffusion credit on a GDS.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    # The technology LEF's cumulative area ratio on every metal
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    # The deck opens the report relative to the layout's folder
    args.out = args.out.resolve()
    args.gds = args.gds.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / "antenna_strict.drc"
    report = args.out / "antenna_strict.lyrdb"
    try:
        strict_deck(kit_deck, deck)
        if report.exists():
            report.unlink()
        say("antenna-strict: running %s on %s" % (deck, args.gds))
        with open(args.out / "antenna_strict.log", "w") as log:
            result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", "input=%s" % args.gds,
                                     "-rd", "topcell=%s" % args.top, "-rd", "report=%s" % report],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not report.exists():
            raise RuntimeError("klayout stopped with %d, see %s" % (result.returncode, args.out / "antenna_strict.log"))
        gate_shapes = ran_through(args.out / "antenna_strict.log")
        worst = gates(report)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        say("antenna-strict: FAIL: %s" % error)
        return 1

    over = sorted(((ratio, polygon, rules) for polygon, (ratio, rules) in worst.items() if ratio > args.limit),
                  reverse=True)
    for ratio, polygon, rules in over:
        say("antenna-strict: gate shape %s ratio %.1f (%s)" % (polygon.replace("polygon: ", ""), ratio, ", ".join(sorted(rules))))
    largest = "%.1f" % max(ratio for ratio, _ in worst.values()) if worst else "none reported"
    say("antenna-strict: %d gate poly shapes read; %d gate shapes in the deck's report, which lists those at or over a limit: "
        "%d over %.0f, %d over %.0f, largest ratio %s" %
        (gate_shapes, len(worst), len(over), args.limit, sum(1 for ratio, _, _ in over if ratio > 1.1 * args.limit),
         1.1 * args.limit, largest))
    if over:
        say("antenna-strict: FAIL: %d gate shapes over the limit of %.0f" % (len(over), args.limit))
        return 1
    say("antenna-strict: PASS: no gate shape over the limit of %.0f" % args.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
