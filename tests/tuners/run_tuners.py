#!/usr/bin/env python3
"""Channel bank at TUNERS 3, 4 and 5"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "eco/top_repairs/tuners/tb_tuners.sv"
RELEASE_PATCH = ROOT / "eco/channel_enable/rtl.patch"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SYNC = 0xDBBCA55A
DATA_LENGTH = 261
EPOCH = 1024
SAMPLES = 46000


class BuildError(Exception):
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


# Build the recorder around the bank at one TUNERS value
def build(rtl, tuners, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "tb_tuners",
               "-GTUNERS=%d" % tuners, "-Mdir", str(work / "obj"), "-o", "tb_tuners"]
    command += [str(path) for path in sources(rtl)]
    say("tuners: building %s at TUNERS = %d in %s" % (rtl, tuners, work))
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        say(result.stderr[-3000:])
        raise BuildError("build of %s at TUNERS = %d failed" % (rtl, tuners))
    return work / "obj" / "tb_tuners"


# Run the recorder and read the stream back as packets
def record(binary, name, enable=None):
    dump = binary.parent.parent / (name + ".dump")
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1",
               "+samples=%d" % SAMPLES, "+dump=%s" % dump]
    if enable is not None:
        command.append("+enable=%04x" % enable)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    for line in result.stdout.splitlines():
        if line.startswith("tuners"):
            say("  " + line)
    if result.returncode != 0 or not dump.is_file():
        say(result.stdout[-2000:] + result.stderr[-2000:])
        raise BuildError("run %s did not finish" % name)
    words = []
    for line in dump.read_text().split("\n"):
        if line:
            cycle, data, last = line.split()
            words.append((int(cycle), int(data, 16), int(last)))
    return words


def packets(words, tuners, faults):
    stats_length = 7 + 10 * tuners
    found = []
    position = 0
    while position + 1 < len(words):
        if words[position][1] != SYNC:
            faults.append("word %d is %08x, not the sync pattern" % (position, words[position][1]))
            return found
        header = words[position + 1][1]
        kind, tag, length = header >> 24, (header >> 16) & 0xFF, header & 0xFFFF
        good = (kind == 1 and length == DATA_LENGTH and tag % 8 < tuners and tag < 32) or \
               (kind == 2 and length == stats_length and tag < 4)
        if not good:
            faults.append("packet header %08x is not valid at TUNERS = %d" % (header, tuners))
            return found
        body = [data for _, data, _ in words[position:position + length]]
        if len(body) < length:
            break
        if words[position + length - 1][2] != 1:
            faults.append("packet at word %d has no tlast on its last word" % position)
        found.append((kind, tag, body))
        position += length
    return found


# Check what every run must show: state counts that add up to the epoch's channel samples.
# Only the first miss of a run is spelt out.
def check_stats(found, tuners, faults, label):
    count = 0
    misses = []
    for kind, tag, body in found:
        if kind != 2:
            continue
        payload = body[5:]
        samples = payload[1]
        if samples != EPOCH // 16:
            misses.append("statistics of IF %d epoch %d hold %d channel samples, expected %d"
                          % (tag, body[3], samples, EPOCH // 16))
        for t in range(tuners):
            base = 2 + 9 * t
            for name, first in (("I", base), ("Q", base + 4)):
                total = sum(payload[first:first + 4])
                if total != samples:
                    misses.append("statistics of IF %d epoch %d: tuner %d %s counts add up to "
                                  "%d, not %d" % (tag, body[3], t, name, total, samples))
        count += 1
    if misses:
        faults.append("%s: %s (%d misses in %d packets)" % (label, misses[0], len(misses), count))
    return count


def data_tags(found):
    return sorted({tag for kind, tag, _ in found if kind == 1})


def check_tags(found, expected, faults, label):
    tags = data_tags(found)
    say("  %s: data tags %s" % (label, " ".join(str(tag) for tag in tags)))
    if tags != sorted(expected):
        faults.append("%s: data tags %s sent, expected %s" % (label, tags, sorted(expected)))


# TUNERS = 3: enable bits 4p + t, bit 4p + 3 unused
def check_three(binary, faults):
    for enable, expected in ((0x000F, [0, 1, 2]), (0x0F0F, [0, 1, 2, 16, 17, 18])):
        label = "TUNERS 3, 0x09 = %04x" % enable
        say("tuners: %s" % label)
        found = packets(record(binary, "enable_%04x" % enable, enable), 3, faults)
        check_tags(found, expected, faults, label)
        say("  %s: %d statistics packets checked" % (label, check_stats(found, 3, faults, label)))


# TUNERS = 5: tuner 4 has no enable bit and is always on
def check_five(binary, faults):
    label = "TUNERS 5, no write to 0x09"
    say("tuners: %s" % label)
    found = packets(record(binary, "reset_enable"), 5, faults)
    check_tags(found, [8 * p + t for p in range(4) for t in range(5)], faults, label)
    for p in range(4):
        blocks = [body for kind, tag, body in found if kind == 1 and tag == 8 * p + 4]
        nonzero = sum(1 for body in blocks if any(body[5:]))
        say("  %s: tag %d, %d of %d blocks with a nonzero payload"
            % (label, 8 * p + 4, nonzero, len(blocks)))
        if not blocks or nonzero < len(blocks):
            faults.append("%s: tag %d sent %d blocks, %d with a nonzero payload"
                          % (label, 8 * p + 4, len(blocks), nonzero))
    say("  %s: %d statistics packets checked" % (label, check_stats(found, 5, faults, label)))


# TUNERS = 4: the stream word for word and cycle for cycle as release 1.1
def check_four(binary, release, faults):
    for enable in (None, 0x5A5A):
        label = "TUNERS 4, " + ("no write to 0x09" if enable is None else "0x09 = %04x" % enable)
        say("tuners: %s, against release 1.1" % label)
        name = "reset_enable" if enable is None else "enable_%04x" % enable
        ours = record(binary, name, enable)
        theirs = record(release, name, enable)
        found = packets(ours, 4, faults)
        say("  %s: %d words, %d packets, data tags %s" % (
            label, len(ours), len(found), " ".join(str(tag) for tag in data_tags(found))))
        check_stats(found, 4, faults, label)
        if not found:
            faults.append("%s: no packet sent" % label)
        if ours != theirs:
            differ = next((k for k, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                          min(len(ours), len(theirs)))
            faults.append("%s: stream differs from release 1.1 at word %d (%d and %d words)"
                          % (label, differ, len(ours), len(theirs)))
        else:
            say("  %s: same %d words in the same cycles as release 1.1" % (label, len(ours)))


# Make the release 1.1 RTL: the released RTL with the channel enable patch
def release_copy(work):
    copy = work / "release_1_1"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    with open(RELEASE_PATCH) as patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=patch,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise BuildError("release 1.1 patch failed: " + result.stdout + result.stderr)
    return copy / "rtl"


def main(argv):
    parser = argparse.ArgumentParser(description="Check the bank at TUNERS 3, 4 and 5")
    parser.add_argument("--rtl", required=True, help="RTL folder of the patched copy")
    parser.add_argument("--work", default=str(ROOT / "build/eco/top_repairs/tuners"),
                        help="build folder (default: %(default)s)")
    parser.add_argument("--jobs", type=int, default=4, help="build threads (default: %(default)s)")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if a check fails")
    args = parser.parse_args(argv[1:])

    # check the inputs
    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    missing = [str(path) for path in sources(rtl) + [RELEASE_PATCH] if not path.is_file()]
    if shutil.which("verilator") is None:
        missing.append("verilator")
    if missing:
        say("tuners: missing " + ", ".join(missing))
        return 2

    faults = []
    try:
        check_three(build(rtl, 3, work / "tuners_3", args.jobs), faults)
        check_five(build(rtl, 5, work / "tuners_5", args.jobs), faults)
        patched = build(rtl, 4, work / "tuners_4", args.jobs)
        release = build(release_copy(work), 4, work / "release_1_1/tuners_4", args.jobs)
        check_four(patched, release, faults)
    except (BuildError, subprocess.TimeoutExpired) as error:
        say("tuners: ERROR %s" % error)
        return 2

    for fault in faults:
        say("tuners: FAIL %s" % fault)
    if faults:
        say("TUNERS FAIL %d checks failed" % len(faults))
    else:
        say("TUNERS PASS")
    if args.expect_fail:
        return 0 if faults else 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
