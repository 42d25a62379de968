#!/usr/bin/env python3
"""Four-state reset check of dbbc_bank in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tests/xprop/xprop_bank.sv"
GATE_MODEL = ROOT / "tb/cells/sg13g2_slgcp_1.v"
NOTES = {
    "constant selects in always_* processes are not fully supported":
        "constant selects in always_comb, which only widen the sensitivity list",
    "ifnone with an edge-sensitive path is not supported":
        "ifnone edge paths in the cell models, whose specify blocks are not simulated",
}


def kit_path(relative):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root) / "ihp-sg13g2/libs.ref" / relative


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def defined_modules(path):
    pattern = re.compile(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", re.MULTILINE)
    with open(path, errors="replace") as handle:
        return pattern.findall(handle.read())


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="gate-level netlists to simulate instead of the RTL")
    parser.add_argument("--fill-from-rtl", action="store_true",
                        help="take modules that the netlists leave undefined from the RTL")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="RTL folder with common/, if/ and top/ (default: the released rtl/)")
    parser.add_argument("--cycles", type=int, default=4000,
                        help="smp_clk cycles to run after the resets are released")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-x", action="store_true",
                        help="leave smp_rst_n unasserted, to see the check fail")
    parser.add_argument("--vcd", type=Path, help="dump the harness ports to this file")
    parser.add_argument("--build", type=Path, default=ROOT / "build/xprop")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time-out in seconds")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    rtl_dirs = [arguments.rtl / "common", arguments.rtl / "if", arguments.rtl / "top"]

    # Check the tools and the kit models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    sram_dir = kit_path("sg13g2_sram/verilog")
    sram_models = [sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   sram_dir / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
    cell_models = [kit_path("sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
                   kit_path("sg13g2_stdcell/verilog/sg13g2_udp.v")]
    for model in sram_models:
        if not model.is_file():
            fail(f"missing SRAM model {model}")

    # Collect the sources
    arguments.build.mkdir(parents=True, exist_ok=True)
    library_flags = []
    if arguments.netlist:
        netlists = [Path(name).resolve() for name in arguments.netlist]
        for netlist in netlists:
            if not netlist.is_file():
                fail(f"missing netlist {netlist}")
        for model in cell_models:
            if not model.is_file():
                fail(f"missing cell models {model}")
        modules = sorted({name for netlist in netlists for name in defined_modules(netlist)})
        print(f"xprop: netlist mode, {len(netlists)} files defining {', '.join(modules) or 'no module'}")
        if "dbbc_bank" not in modules and not arguments.fill_from_rtl:
            fail("no netlist defines dbbc_bank (add --fill-from-rtl to take it from the RTL)")
        sources = [HARNESS] + netlists + cell_models + sram_models
        if arguments.fill_from_rtl:
            for directory in rtl_dirs:
                library_flags += ["-y", str(directory)]
            library_flags += ["-Y", ".sv"]
        label = "netlist"
    else:
        rtl = sorted(path for directory in rtl_dirs for path in directory.glob("*.sv"))
        if not rtl:
            fail(f"no RTL under {arguments.rtl}")
        print(f"xprop: RTL mode, {len(rtl)} files")
        sources = [HARNESS] + rtl + [GATE_MODEL] + sram_models
        label = "rtl"
    if arguments.inject_x:
        label += "_inject"

    # Compile
    image = arguments.build / f"{label}.vvp"
    depends = arguments.build / f"{label}.depends"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_bank", "-o", str(image),
               "-M", str(depends)] + library_flags + [str(source) for source in sources]
    print(f"xprop: compiling {len(sources)} files with iverilog -g2012")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    messages = (result.stdout + result.stderr).splitlines()
    (arguments.build / f"{label}.compile.log").write_text("\n".join(messages) + "\n")
    others = [line for line in messages if not any(note in line for note in NOTES)]
    for line in others[:60]:
        print(f"  {line}")
    if len(others) > 60:
        print(f"  ... {len(others) - 60} more lines")
    for note, meaning in NOTES.items():
        count = sum(note in line for line in messages)
        if count:
            print(f"xprop: {count} iverilog notes on {meaning}")
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog could not build the harness (exit {result.returncode}), "
             f"see {arguments.build / (label + '.compile.log')}")
    print(f"xprop: compiled in {time.time() - started:.0f} s")
    if arguments.fill_from_rtl and depends.is_file():
        taken = sorted({Path(line.strip()).name for line in depends.read_text().splitlines()
                        if any(line.strip().startswith(str(directory)) for directory in rtl_dirs)})
        print(f"xprop: taken from RTL: {', '.join(taken) if taken else 'nothing'}")

    # Simulate
    plusargs = [f"+seed={arguments.seed}", f"+cycles={arguments.cycles}"]
    if arguments.inject_x:
        plusargs.append("+skip_reset=smp")
    if arguments.vcd:
        plusargs.append(f"+vcd={arguments.vcd.resolve()}")
    command = ["vvp", "-n", str(image)] + plusargs
    print(f"xprop: simulating {arguments.cycles} cycles, seed {arguments.seed}")
    started = time.time()
    log_path = arguments.build / f"{label}.sim.log"
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xprop:") or line.startswith("XPROP"):
                print(line, end="", flush=True)
        process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        fail(f"simulation ran past {arguments.timeout} s, see {log_path}")
    print(f"xprop: simulated in {time.time() - started:.0f} s, log {log_path}")

    # Judge
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}")
    if not verdicts:
        fail("the harness printed no verdict")
    if verdicts[-1] != "XPROP PASS" or len(verdicts) != 1:
        sys.exit(1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
