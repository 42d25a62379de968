#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Layer order, bottom up
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
TRACK_X = 0.48
TRACK_Y = 0.42

TARGETS = {
    "dbbc_if": {
        "utilization": (0.575, 0.585),
        "max_channel": 30.0,
        "band_pitch": 574.32,
        "sides": [
            ("west", ["if_*"]),
            ("east", ["ch_*", "reg_*", "stat_*", "smp_clk", "smp_rst_n", "test_mode", "scan_en"]),
            ("north", ["scan_in*"]),
            ("south", ["scan_out*"]),
        ],
        "clock_pin": ("smp_clk", "east"),
        "partitions": 0,
        "srams": 0,
    },
    "dbbc_bank": {
        "aspect": (1.55, 1.65),
        "max_channel": 30.0,
        "sram_pin_keepout": 40.0,
        "sides": [
            ("west", ["if*_i*", "if*_q*", "if*_epoch", "smp_clk", "smp_rst_n", "test_mode", "scan_en"]),
            ("east", ["m_axis_*"]),
            ("north", ["cfg_*", "lnk_clk", "lnk_rst_n", "scan_in*"]),
            ("south", ["scan_out*"]),
        ],
        "partitions": 4,
        "srams": 16,
    },
}


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failures += 1


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-3


def side_of(pin, die):
    x0, y0, x1, y1 = die
    box = pin["box"]
    distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else "inside"


def check_pins(check, figures, targets):
    die = figures["die"]
    signal_pins = [pin for pin in figures["pins"] if not pin["supply"]]
    check.judge(bool(signal_pins), f"{len(signal_pins)} signal pins placed")
    wrong_side = []
    off_grid = []
    unassigned = []
    for pin in signal_pins:
        wanted = next((side for side, patterns in targets["sides"]
                       if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)), None)
        actual = side_of(pin, die)
        if wanted is None:
            unassigned.append(pin["name"])
        elif actual != wanted:
            wrong_side.append(f"{pin['name']} on {actual}, wanted {wanted}")
        if pin["layer"] in HORIZONTAL:
            good = on_grid(pin["y"] - die[1], TRACK_Y)
        else:
            good = on_grid(pin["x"] - die[0], TRACK_X)
        if not good:
            off_grid.append(f"{pin['name']} ({pin['layer']} at {pin['x']}, {pin['y']})")
    check.judge(not unassigned, f"every signal pin has a planned side {unassigned[:5]}")
    check.judge(not wrong_side, f"pins on their sides {wrong_side[:5]}")
    check.judge(not off_grid, f"pins on their layers' track grid {off_grid[:5]}")

    if "clock_pin" in targets:
        name, side = targets["clock_pin"]
        clock = [pin for pin in signal_pins if pin["name"] == name]
        middle = (die[1] + die[3]) / 2
        near = bool(clock) and side_of(clock[0], die) == side and abs(clock[0]["y"] - middle) <= 2 * TRACK_Y
        check.judge(near, f"{name} at the middle of the {side} edge")


def check_layers(check, figures, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    check.judge(figures["max_signal_layer"] == top_layer,
                f"flow routes signals up to {figures['max_signal_layer']}, limit {top_layer}")
    high = [pin["name"] for pin in figures["pins"]
            if not pin["supply"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer)]
    check.judge(not high, f"signal pins at or below {top_layer} {high[:5]}")
    supply = {pin["layer"] for pin in figures["pins"] if pin["supply"]}
    check.judge(supply == {supply_layer}, f"supply pins on {sorted(supply)}, planned {supply_layer}")


def check_scan(check, figures):
    check.judge(figures["flops"] > 0 and figures["flops"] == figures["scan_flops"],
                f"{figures['scan_flops']} of {figures['flops']} flops are scan flops")
    check.judge(figures["scan_flops"] == figures["scan_flops_on_scan_en"],
                f"{figures['scan_flops_on_scan_en']} of {figures['scan_flops']} scan flops take SCE from scan_en")
    check.judge(figures["clock_gates"] == figures["clock_gates_on_scan_en"],
                f"{figures['clock_gates_on_scan_en']} of {figures['clock_gates']} clock gates take SCE from scan_en")
    print(f"check_floorplan: note: {figures.get('latches', 0)} latches, counted apart from the flops (the chains' lockup latches)")
    if figures["unstitched_scan_flops"]:
        print(f"check_floorplan: note: {figures['unstitched_scan_flops']} scan flops still hold their own state (chains not stitched)")
    else:
        print("check_floorplan: note: every scan flop is on a chain")


def check_partition(check, figures, targets):
    low, high = targets["utilization"]
    value = figures["floorplan_utilization"]
    check.judge(low <= value <= high, f"floorplan utilization {value:.3f} within {low}..{high}")
    print(f"check_floorplan: note: placed utilization {figures['placed_utilization']:.3f}")
    height = figures["die"][3] - figures["die"][1]
    channel = targets["band_pitch"] - height
    check.judge(0 <= channel <= targets["max_channel"],
                f"height {height:.2f} um leaves a {channel:.2f} um channel at the {targets['band_pitch']} um band pitch")
    check.judge(not figures["macros"], f"{len(figures['macros'])} macros in the partition")


def check_top(check, figures, targets):
    die = figures["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = targets["aspect"]
    check.judge(low <= width / height <= high, f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")

    partitions = sorted((m for m in figures["macros"] if m["master"] == "dbbc_if"), key=lambda m: m["name"])
    srams = [m for m in figures["macros"] if m["master"].startswith("RM_IHPSG13")]
    check.judge(len(partitions) == targets["partitions"], f"{len(partitions)} partitions placed")
    check.judge(len(srams) == targets["srams"], f"{len(srams)} SRAMs placed")
    unfixed = [m["name"] for m in figures["macros"] if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    check.judge(not unfixed, f"macros fixed in place {unfixed[:5]}")

    inside = [m["name"] for m in figures["macros"]
              if m["box"][0] < die[0] or m["box"][1] < die[1] or m["box"][2] > die[2] or m["box"][3] > die[3]]
    check.judge(not inside, f"macros inside the die {inside[:5]}")
    overlaps = []
    for index, first in enumerate(figures["macros"]):
        for second in figures["macros"][index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first['name']} / {second['name']}")
    check.judge(not overlaps, f"no macro overlaps {overlaps[:3]}")

    column = [m["box"][0] for m in partitions]
    check.judge(len(set(column)) <= 1 and all(x - die[0] < width / 4 for x in column), "partitions in one column on the west")
    order = [m["name"] for m in sorted(partitions, key=lambda m: -m["box"][1])]
    check.judge(order == [f"u_if{p}" for p in range(len(partitions))], f"partitions north to south {order}")
    channels = [upper["box"][1] - lower["box"][3] for upper, lower in zip(
        sorted(partitions, key=lambda m: -m["box"][1]), sorted(partitions, key=lambda m: -m["box"][1])[1:])]
    check.judge(all(0 <= channel <= targets["max_channel"] for channel in channels),
                f"channels between partitions {[round(channel, 2) for channel in channels]} um")
    off_grid = [m["name"] for m in partitions
                if not on_grid(m["box"][0] - die[0], TRACK_X) or not on_grid(m["box"][1] - die[1], TRACK_Y)]
    check.judge(not off_grid, f"partition origins on the track grid {off_grid}")
    wrong = [m["name"] for m in partitions if m["orient"] != "R0"]
    check.judge(not wrong, f"partitions in R0 {wrong}")

    # SRAM pin rows face each other across the band channel: the upper SRAM of each pair R0 (pins
    # south), the lower MX (pins north); the backs of neighbouring bands are too close to be a channel
    misfaced = []
    paired = set()
    for lower in srams:
        for upper in srams:
            gap = upper["box"][1] - lower["box"][3]
            if abs(upper["box"][0] - lower["box"][0]) < 1 and 2 * targets["sram_pin_keepout"] <= gap <= 200:
                paired.update({lower["name"], upper["name"]})
                if lower["orient"] != "MX" or upper["orient"] != "R0":
                    misfaced.append(f"{lower['name']} {lower['orient']} below {upper['name']} {upper['orient']}")
    misfaced += [f"{sram['name']} faces no SRAM" for sram in srams if sram["name"] not in paired]
    check.judge(not misfaced, f"SRAM pin rows face each other across the band channel {misfaced[:4]}")

    keepout = targets["sram_pin_keepout"]
    uncovered = []
    for sram in srams:
        box = sram["box"]
        strip = [box[0], box[1] - keepout, box[2], box[1]] if sram["orient"] == "R0" else [box[0], box[3], box[2], box[3] + keepout]
        covered = any(k[0] <= strip[0] + 0.01 and k[2] >= strip[2] - 0.01 and k[1] <= strip[1] + 0.01 and k[3] >= strip[3] - 0.01
                      for k in figures["keepouts"])
        if not covered:
            uncovered.append(sram["name"])
    check.judge(not uncovered, f"{keepout} um keep-out along every SRAM pin row {uncovered[:4]}")
    check.judge(figures["cells_in_keepouts"] == 0, f"{figures['cells_in_keepouts']} cells inside keep-outs")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold a placed design's figures to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("figures", help="JSON written by floorplan_figures.tcl")
    args = parser.parse_args(argv)

    check = Check()
    try:
        figures = json.loads(Path(args.figures).read_text())
        limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"check_floorplan: {args.level} from {args.figures}")
    targets = TARGETS[args.level]
    try:
        check_pins(check, figures, targets)
        check_layers(check, figures, limits)
        check_scan(check, figures)
        if targets["partitions"]:
            check_top(check, figures, targets)
        else:
            check_partition(check, figures, targets)
    except (KeyError, TypeError, IndexError, ValueError) as error:
        print(f"check_floorplan: FAIL: figures incomplete: {error!r}", file=sys.stderr)
        return 1

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
