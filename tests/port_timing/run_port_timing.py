#!/usr/bin/env python3
"""Port timing of the channel bank at each TUNERS"""

import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/port_timing/port_bench.sv"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


class MeasureError(Exception):
    pass


def say(text):
    print(text, flush=True)


def sources(rtl):
    files = [ROOT / "tb/cells/sg13g2_slgcp_1.v", rtl / "common/clock_gate.sv",
             rtl / "common/reset_sync.sv", rtl / "common/sync_2ff.sv",
             rtl / "common/sram_512x32.sv",
             SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
    files += sorted((rtl / "if").glob("*.sv")) + sorted((rtl / "top").glob("*.sv"))
    return files + [BENCH]


# Build the bench at one TUNERS value
def build(rtl, tuners, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--top-module", "port_bench", "-GTUNERS=%d" % tuners, "-Mdir", str(work / "obj"),
               "-o", "port_bench"]
    command += [str(path) for path in sources(rtl)]
    say("port timing: building at TUNERS = %d in %s" % (tuners, work))
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        say(result.stderr[-3000:])
        raise MeasureError("build at TUNERS = %d failed" % tuners)
    return work / "obj" / "port_bench"


# Run one test and return the fields of its tagged lines
def run(binary, tag, *arguments):
    result = subprocess.run([str(binary)] + list(arguments), capture_output=True, text=True, timeout=600)
    if "bench: done" not in result.stdout:
        raise MeasureError("%s %s did not finish" % (binary, " ".join(arguments)))
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith(tag + " "):
            rows.append(dict(item.split("=", 1) for item in line.split()[1:]))
    if not rows:
        raise MeasureError("%s %s printed no %s line" % (binary, " ".join(arguments), tag))
    return rows


def single(values, what):
    if len(set(values)) != 1:
        raise MeasureError("%s differs: %s" % (what, sorted(set(values))))
    return values[0]


# Idle-stream latency of the first data packet of each partition and of each statistics packet
def latency(binary):
    rows = run(binary, "LATENCY", "+test=latency")
    firsts = {}
    for row in rows:
        firsts.setdefault((row["type"], int(row["tag"])), float(row["cycles"]))
    data = [cycles for (kind, tag), cycles in firsts.items() if kind == "1" and tag % 8 == 0]
    statistics = [cycles for (kind, tag), cycles in firsts.items() if kind == "2"]
    if len(data) != 4 or len(statistics) != 4:
        raise MeasureError("latency: %d data and %d statistics packets, expected 4 each" % (len(data), len(statistics)))
    return single(data, "data latency"), single(statistics, "statistics latency")


# Change in flight from the marker, and from the marker that cuts its frame
def flight(binary):
    rows = run(binary, "FLIGHT", "+test=flight")
    if len(rows) != 4:
        raise MeasureError("flight: %d changes, expected 4" % len(rows))
    whole = single([float(row["marker_to_fall"]) for row in rows[:3]], "time in flight")
    return whole, float(rows[3]["from_next_marker"])


# Sweep a link packet across a marker or a block start, with a random link phase each run
def window(binary, kind, jobs):
    first, last = (250.0, 450.0) if kind in ("load", "enable") else (-150.0, 50.0)
    sends = [first + 1.3 * step for step in range(int((last - first) / 1.3) + 1)]
    phases = [random.Random(index).uniform(0.0, 16.0) for index in range(len(sends))]

    def one(pair):
        send, phase = pair
        return run(binary, "WINDOW", "+test=window", "+kind=%s" % kind, "+send=%.3f" % send,
                   "+lnk_phase=%.3f" % phase)[0]

    with ThreadPoolExecutor(jobs) as pool:
        rows = list(pool.map(one, zip(sends, phases)))
    points = sorted((float(row["edge_minus_handshake"]), int(row["acted"])) for row in rows)
    if set(acted for _, acted in points) != {0, 1}:
        raise MeasureError("%s: the sweep did not reach both outcomes" % kind)
    changes = [(before, after) for before, after in zip(points, points[1:]) if before[1] != after[1]]
    if len(changes) != 1:
        raise MeasureError("%s: %d outcome changes in the sweep, expected one" % (kind, len(changes)))
    return changes[0]


# Overrun against the release of the snapshot, one stall cycle at a time
def overrun(binary, jobs):
    def one(stall):
        row = run(binary, "OVERRUN", "+test=stall", "+third=2048", "+stall_word=5",
                  "+stall_cycles=%d" % stall)[0]
        return float(row["marker_edge_minus_release"]), int(row["overruns"])

    with ThreadPoolExecutor(jobs) as pool:
        points = sorted(pool.map(one, range(930, 1000)))
    changes = [(before, after) for before, after in zip(points, points[1:]) if before[1] != after[1]]
    if len(changes) != 1:
        raise MeasureError("overrun: %d outcome changes in the sweep, expected one" % len(changes))
    return changes[0]


def main():
    parser = argparse.ArgumentParser(description="Measure the bank's port timing at each TUNERS.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "build/src/rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/port_timing")
    parser.add_argument("--tuners", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    table = []
    try:
        for tuners in args.tuners:
            binary = build(args.rtl, tuners, args.work / ("tuners_%d" % tuners), args.jobs)
            data, statistics = latency(binary)
            say("port timing: TUNERS = %d, idle latency data %.0f, statistics %.0f" % (tuners, data, statistics))
            whole, cut = flight(binary)
            say("port timing: TUNERS = %d, in flight %.0f cycles, %.0f from a cutting marker" % (tuners, whole, cut))
            edges = {kind: window(binary, kind, args.jobs) for kind in ("arm", "cancel", "load", "enable")}
            for kind, (before, after) in edges.items():
                say("port timing: TUNERS = %d, %s outcome %d up to %.3f, %d from %.3f"
                    % (tuners, kind, before[1], before[0], after[1], after[0]))
            late, early = overrun(binary, args.jobs)
            say("port timing: TUNERS = %d, overrun %d at marker - release %.0f, %d at %.0f"
                % (tuners, late[1], late[0], early[1], early[0]))
            table.append((tuners, data, statistics, whole, cut, edges, late, early))
    except (MeasureError, subprocess.TimeoutExpired) as error:
        say("port timing: FAIL: %s" % error)
        return 1

    # Window edges are printed as reference input edge minus the edge that accepts the last word
    say("")
    say("TUNERS  data  stats  flight  cut  arm(0|1)        cancel(1|0)     load(0|1)         enable(0|1)       overrun(1|0)")
    for tuners, data, statistics, whole, cut, edges, late, early in table:
        cells = ["%7.3f|%7.3f" % (edges[kind][0][0], edges[kind][1][0]) for kind in ("arm", "cancel", "load", "enable")]
        say("%6d  %4.0f  %5.0f  %6.0f  %3.0f  %s  %s  %s  %s  %4.0f|%4.0f"
            % (tuners, data, statistics, whole, cut, cells[0], cells[1], cells[2], cells[3], late[0], early[0]))
    say("port timing: measured at TUNERS %s" % " ".join(str(tuners) for tuners in args.tuners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
