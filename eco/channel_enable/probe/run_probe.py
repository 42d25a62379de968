#!/usr/bin/env python3
"""Channel enable probe run"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
BENCH = ROOT / "build/src/tb/tb_bank.sv"
CASES = "eco/channel_enable/cases"


def say(text):
    print(text, flush=True)


def sources(rtl):
    files = [ROOT / "tb/cells/sg13g2_slgcp_1.v", rtl / "common/clock_gate.sv",
             rtl / "common/reset_sync.sv", rtl / "common/sync_2ff.sv",
             rtl / "common/sram_512x32.sv",
             SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
    files += sorted((rtl / "if").glob("*.sv")) + sorted((rtl / "top").glob("*.sv"))
    return files + [BENCH, HERE / "probe_enable.sv"]


def main(argv):
    parser = argparse.ArgumentParser(description="Probe the SRAM of a channel that is off")
    parser.add_argument("--rtl", default="build/src/rtl",
                        help="RTL folder (default: the patched copy)")
    parser.add_argument("--work", help="build folder (default: build/probe/patched or release)")
    parser.add_argument("--jobs", type=int, default=4, help="build threads (default: %(default)s)")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the probe fails at the SRAM of a channel that is off")
    args = parser.parse_args(argv[1:])

    # check the inputs
    rtl = (ROOT / args.rtl).resolve()
    missing = [str(path) for path in sources(rtl) if not path.is_file()]
    if shutil.which("verilator") is None:
        missing.append("verilator")
    if missing:
        say("probe: missing " + ", ".join(missing))
        return 1

    # The aimed-write check reads the enable register, which release 1.0 does not have
    patched = "channel_enable" in (rtl / "top/cfg_regs.sv").read_text()
    say("probe: RTL in %s %s the channel enable register" % (rtl, "has" if patched else "lacks"))

    # build the probe around the bench
    work = ROOT / "build/probe" / ("patched" if patched else "release")
    if args.work:
        work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "probe_enable",
               "-Mdir", str(work / "obj"), "-o", "probe"]
    if patched:
        command.append("-DCHANNEL_ENABLE")
    command += [str(path) for path in sources(rtl)]
    say("probe: building in %s" % work)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        say(result.stderr[-4000:])
        say("probe: build failed")
        return 1

    # run the enable_blocks case
    say("probe: running enable_blocks")
    result = subprocess.run([str(work / "obj" / "probe"), "+verilator+seed+1",
                             "+verilator+rand+reset+1", "+test=enable_blocks",
                             "+cases=" + CASES, "+period_ns=8.333"],
                            capture_output=True, text=True, timeout=600, cwd=ROOT)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("probe:") or line.startswith("PROBE") or line.startswith("BENCH FAIL"):
            say(line)
    verdicts = [line for line in lines if line.startswith("PROBE ")]
    if not verdicts:
        say(result.stdout[-2000:] + result.stderr[-2000:])
        say("probe: no verdict")
        return 1
    verdict = verdicts[-1]
    if args.expect_fail:
        if verdict.startswith("PROBE FAIL") and "A_MEN" in verdict:
            say("probe: failed at the SRAM as expected")
            return 0
        say("probe: expected a failure at the SRAM of the channel that is off")
        return 1
    return 0 if verdict == "PROBE PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
