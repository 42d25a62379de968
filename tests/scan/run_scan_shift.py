#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# Liberty leaves out the clock gate's state table, so it keeps its own model
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "sg13g2_slgcp_1.v"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def say(text):
    print(f"scan: {text}", flush=True)


def read_chains(path):
    """Elements of each chain in order, as (kind, name)."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        chains.setdefault(int(fields[0]), []).append((fields[1], fields[2]))
    return chains


def escaped(name):
    return "\\" + name + " "


def flops_of(chain, prefix, blocks, k):
    """Hierarchical names of a chain's flops, blocks expanded into their own chain k."""
    names = []
    for kind, name in chain:
        if kind == "flop":
            names.append(prefix + escaped(name))
        elif kind == "block":
            block_chains = blocks[name]
            names += flops_of(block_chains[k], prefix + escaped(name) + ".", blocks, k)
    return names


def write_models(cells, work):
    """Behavioural models of the kit's cells, written by Yosys from the Liberty functions."""
    stdcells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", STDCELL_LIBERTY.read_text(), re.MULTILINE))
    from_liberty = sorted(c for c in cells if c in stdcells and c != "sg13g2_slgcp_1")
    macros = sorted(c for c in cells if c not in stdcells)
    unknown = [c for c in macros if not c.startswith("RM_IHPSG13")]
    if unknown:
        raise SystemExit(f"scan: no model for cells {' '.join(unknown)}")
    models = work / "cell_models.v"
    script = [
        f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}",
        f"select {' '.join(from_liberty)}",
        f"write_verilog -noattr -selected {models}",
    ]
    files = [models]
    if macros:
        # Macros stay empty: no chain passes through them
        stubs = work / "macro_stubs.v"
        script += ["design -reset", f"read_liberty -lib {SRAM_LIBERTY}", f"write_verilog -noattr -blackboxes {stubs}"]
        files.append(stubs)
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)
    if "sg13g2_slgcp_1" in cells:
        files.append(CLOCK_GATE_MODEL)
    say(f"{len(from_liberty)} cell models from {STDCELL_LIBERTY.name}, {len(macros)} macro stubs")
    return files


def break_connection(netlist, chain, position, out):
    """Copy a netlist with the scan input of the level's own flop at a position tied low."""
    name = [name for kind, name in chain if kind == "flop"][position - 1]
    text = Path(netlist).read_text()
    start = re.search(r"^\s*\w+\s+" + re.escape(escaped(name).rstrip()) + r"\s+\(", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"scan: {name} is not in {netlist}")
    end = text.index(");", start.end())
    body = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start.end():end], count=1)
    Path(out).write_text(text[:start.end()] + body + text[end:])
    say(f"tied the scan input of {name} low in a copy of the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's Verilog netlist after stitching")
    parser.add_argument("chains", help="the level's chain file")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="a hardened block's netlist and chain file")
    parser.add_argument("--work", help="build folder (default build/scan/sim_TOP)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION",
                        help="tie the scan input of the level's own flop at a position low in a copy of the netlist")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    netlist = Path(args.netlist)
    text = netlist.read_text()
    top = MODULE.findall(text)[-1]
    work = Path(args.work) if args.work else ROOT / "build" / "scan" / f"sim_{top}"
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    say(f"{top}: {len(chains)} chains from {args.chains}")

    # Read the blocks and find which instance is which block
    block_modules = {}
    netlists = []
    for block_netlist, block_chain_file in args.block:
        block_text = Path(block_netlist).read_text()
        module = MODULE.findall(block_text)[-1]
        block_modules[module] = read_chains(block_chain_file)
        netlists.append(Path(block_netlist))
        text += block_text
    blocks = {}
    for cell, name in INSTANCE.findall(Path(args.netlist).read_text()):
        if cell in block_modules:
            blocks[name.lstrip("\\")] = block_modules[cell]

    # Lengths: flops of the level and of each block's own chain; a lockup latch adds no cycle
    lengths = []
    probes = []
    for k in sorted(chains):
        for kind, name in chains[k]:
            if kind == "block" and name not in blocks:
                raise SystemExit(f"scan: chain {k} passes block {name}, but no --block gives its chains")
        flops = flops_of(chains[k], "dut.", blocks, k)
        lockups = sum(1 for kind, _ in chains[k] if kind == "lockup")
        say(f"chain {k}: {len(flops)} flops, {lockups} lockup latches, "
            f"{sum(1 for kind, _ in chains[k] if kind == 'block')} blocks")
        lengths.append(len(flops))
        probes.append(flops)

    # Break one connection in a copy, if asked
    if args.broken:
        chain, position = (int(field) for field in args.broken.split(":"))
        copy = work / f"broken_{netlist.name}"
        break_connection(netlist, chains[chain], position, copy)
        netlist = copy

    # Chain lengths and one probe on every flop's output
    include = work / "scan_chains.svh"
    with include.open("w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write("wire [MAX_LENGTH-1:0] chain_state [CHAINS];\n")
        for k, flops in enumerate(probes):
            for p, flop in enumerate(flops):
                handle.write(f"assign chain_state[{k}][{p}] = {flop}.Q;\n")

    # Cell models for every cell that the netlists use
    defined = set(MODULE.findall(text))
    cells = {cell for cell, _ in INSTANCE.findall(text)} - defined - {"module"}
    models = write_models(cells, work)

    # Build
    defines = [f"+define+SCAN_DUT={top}"]
    if re.search(r"^\s*input\s+lnk_clk\s*;", Path(args.netlist).read_text(), re.MULTILINE):
        defines.append("+define+SCAN_LINK_CLOCK")
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--top-module", "scan_shift_tb", "-Mdir", str(build), "-o", "scan_sim", f"-I{work}",
        "-CFLAGS", "-O1", *defines,
        str(HERE / "scan_shift_tb.sv"), *map(str, models), *map(str, netlists), str(netlist),
    ]
    say(f"building with Verilator ({len(cells)} cell types)")
    step = time.time()
    with (work / "build.log").open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"build failed, see {work / 'build.log'}")
        return 1
    say(f"built in {time.time() - step:.0f} s")

    # Run
    step = time.time()
    run = subprocess.Popen([str(build / "scan_sim"), f"+seed={args.seed}"], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    passed = False
    with (work / "run.log").open("w") as log:
        for line in run.stdout:
            log.write(line)
            print(line, end="", flush=True)
            passed = passed or line.strip() == "SCAN PASS"
    run.wait()
    say(f"ran in {time.time() - step:.0f} s, {time.time() - started:.0f} s in all")
    if run.returncode != 0 or not passed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
