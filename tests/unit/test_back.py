"""Unit test of tuner_bank, requant and if_regs against the formulas of the plan."""

import math
import random
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "back" / "unit"
SOURCES = [
    "rtl/if/if_regs.sv",
    "rtl/if/tuner_bank.sv",
    "rtl/if/nco.sv",
    "rtl/if/sine_table.sv",
    "rtl/if/complex_mixer.sv",
    "rtl/if/halfband.sv",
    "rtl/if/requant.sv",
    "rtl/if/prefix_adder.sv",
    "rtl/common/clock_gate.sv",
    "tb/cells/sg13g2_slgcp_1.v",
]

HALFBAND = (-4, 0, 18, 0, -70, 0, 312, 512, 312, 0, -70, 0, 18, 0, -4)
STATE_MAX = (1 << 24) - 1
POWER_MAX = (1 << 32) - 1


def say(text):
    print(text, flush=True)


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


# Reference formulas

QUARTER = [math.floor(511 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(65)]


def sin8(p):
    quadrant, k = p >> 6, p & 63
    return (QUARTER[k], QUARTER[64 - k], -QUARTER[k], -QUARTER[64 - k])[quadrant]


def cos8(p):
    return sin8((p + 64) % 256)


def mix(x, phase):
    p = phase >> 24
    c, s = cos8(p), sin8(p)
    xi, xq = x
    return sat((xi * c - xq * s) >> 9, 12), sat((xi * s + xq * c) >> 9, 12)


def code(v, thr):
    if v < -thr:
        return 0
    if v < 0:
        return 1
    if v < thr:
        return 2
    return 3


def build(top, tuners=None):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    name = top if tuners is None else f"{top}_{tuners}"
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / f) for f in [f"tests/unit/{top}.sv"] + SOURCES]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(work / "obj"), "-o", top]
    if tuners is not None:
        command.append(f"-GTUNERS={tuners}")
    say(f"building {name}")
    subprocess.run(command + sources, check=True, capture_output=True, text=True)
    return work, work / "obj" / top


# Sine table

def test_sine_table():
    work, binary = build("sine_harness")
    assert QUARTER[0] == 0 and QUARTER[64] == 511
    result = subprocess.run([str(binary)], cwd=work, check=True, capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("P ")]
    assert len(rows) == 256
    for _, p, s, c in rows:
        p, s, c = int(p), int(s), int(c)
        assert (s, c) == (sin8(p), cos8(p)), f"phase {p}: table {s} {c}, formula {sin8(p)} {cos8(p)}"
    say("sine table: 256 phases match the formula")


# Stimulus for the back of the partition

class Scenario:
    def __init__(self, tuners, seed):
        self.tuners = tuners
        self.rng = random.Random(seed)
        self.lines = []
        self.writes = []
        self.frames = []

    def write(self, address, data):
        self.writes.append((1, address, data, 0))

    def arm(self, value=1):
        self.writes.append((0, 0, value, 1))

    def cycle(self, bin_valid=0, b=0, x=(0, 0), flags=(0, 0, 0, 0), take=0, phase_error=0, reader=1):
        wr, address, data, apply = self.writes.pop(0) if self.writes and not take else (0, 0, 0, 0)
        self.lines.append((bin_valid, b, x[0] & 0xFFF, x[1] & 0xFFF) + tuple(flags)
                          + (take, phase_error, wr, address, data, apply, reader))

    def frame(self, odd, epoch=0, restart=0, apply=0, reader=1, constant=False):
        bins = []
        for b in range(8):
            if constant and b == 0:
                bins.append((2047, 2047))
            elif self.rng.random() < 0.1:
                bins.append((self.rng.choice((-2048, 2047)), self.rng.choice((-2048, 2047))))
            else:
                bins.append((self.rng.randint(-2048, 2047), self.rng.randint(-2048, 2047)))
        self.frames.append({"bins": bins, "odd": odd, "epoch": epoch, "restart": restart,
                            "apply": apply, "shadow": None})
        for b in range(8):
            take = 1 if (b == 0 and apply) else 0
            error = 1 if (b == 0 and restart and epoch and self.phase_errors_on) else 0
            self.cycle(1, b, bins[b], (odd, epoch, restart, apply), take, error, reader)
        return self.frames[-1]

    phase_errors_on = False


class Shadow:
    def __init__(self, tuners):
        self.sel = [t % 8 for t in range(tuners)]
        self.freq = [0] * tuners
        self.thr = [16] * tuners
        self.restart = [0] * tuners

    def apply_write(self, tuners, address, data):
        if 0x10 <= address < 0x10 + 4 * tuners:
            t, field = (address - 0x10) // 4, (address - 0x10) % 4
            if field == 0:
                self.sel[t] = data & 7
            elif field == 1:
                self.freq[t] = (self.freq[t] & 0xFFFF0000) | data
                self.restart[t] = 1
            elif field == 2:
                self.freq[t] = (self.freq[t] & 0xFFFF) | (data << 16)
                self.restart[t] = 1
            else:
                self.thr[t] = data & 0x7FF
        elif address == 0x30:
            for t in range(tuners):
                if (data >> t) & 1:
                    self.restart[t] = 1

    def copy(self):
        other = Shadow(len(self.sel))
        other.sel, other.freq = list(self.sel), list(self.freq)
        other.thr, other.restart = list(self.thr), list(self.restart)
        return other


def make_scenario(tuners, seed):
    scenario = Scenario(tuners, seed)
    rng = scenario.rng
    shadow = Shadow(tuners)
    epochs = []

    def configure(sel=None, freq=None, thr=None, mask=0):
        for t in range(tuners):
            if sel is not None:
                scenario.write(0x10 + 4 * t, sel[t])
                shadow.apply_write(tuners, 0x10 + 4 * t, sel[t])
            if freq is not None and freq[t] is not None:
                for half, address in ((freq[t] & 0xFFFF, 0x11), (freq[t] >> 16, 0x12)):
                    scenario.write(address + 4 * t, half)
                    shadow.apply_write(tuners, address + 4 * t, half)
            if thr is not None:
                scenario.write(0x13 + 4 * t, thr[t])
                shadow.apply_write(tuners, 0x13 + 4 * t, thr[t])
        if mask:
            scenario.write(0x30, mask)
            shadow.apply_write(tuners, 0x30, mask)
        scenario.write(0x55, 0x1234)
        scenario.arm()

    def run(count, first_m, reader=1, marker=None):
        for k in range(count):
            m = first_m + k
            flags = marker if (k == 0 and marker) else (0, 0, 0)
            # The reader waits until the marker has passed requant
            frame = scenario.frame(m & 1, *flags, reader=reader if k >= 4 else 0,
                                   constant=(m % 40) < 20)
            if flags[2]:
                frame["shadow"] = shadow.copy()
                for t in range(tuners):
                    shadow.restart[t] = 0

    # Frames before the first marker
    for k in range(5):
        scenario.frame(k & 1)

    # First marker takes configuration A
    sel_a = [0] + [rng.randint(0, 7) for _ in range(tuners - 1)]
    sel_a[-1] = 7
    freq_a = [0] + [rng.getrandbits(32) for _ in range(tuners - 1)]
    thr_a = [rng.choice((0, 16, 300, 2047, rng.randint(0, 2047))) for _ in range(tuners)]
    configure(sel_a, freq_a, thr_a)
    for _ in range(40):
        scenario.cycle()
    run(40, 0, marker=(1, 1, 1))

    # Configuration B is written during an epoch whose snapshot is left unread
    sel_b = [rng.randint(0, 7) for _ in range(tuners)]
    freq_b = [None] * tuners
    freq_b[1] = rng.getrandbits(32)
    thr_b = [rng.randint(0, 2047) for _ in range(tuners)]
    configure(sel_b, freq_b, thr_b, mask=1 << (tuners - 1))
    run(40, 40, reader=0, marker=(1, 0, 0))

    # On-phase marker takes B with an overrun, one tuner restarted by frequency, one by mask
    run(40, 80, marker=(1, 0, 1))
    run(23, 120)

    # Off-phase restart after a cut frame
    scenario.phase_errors_on = True
    for _ in range(5):
        scenario.cycle()
    run(42, 0, marker=(1, 1, 0))

    # Restart that also takes configuration C
    freq_c = [rng.getrandbits(32) for _ in range(tuners)]
    configure(None, freq_c, None)
    run(2, 42)
    for _ in range(3):
        scenario.cycle()
    run(36, 0, marker=(1, 1, 1))
    run(40, 36, marker=(1, 0, 0))
    for _ in range(200):
        scenario.cycle()
    assert not scenario.writes
    return scenario


def reference(scenario):
    tuners = scenario.tuners
    active = None
    phase = [0] * tuners
    history = [[] for _ in range(tuners)]
    samples = []
    m = 0
    started = False
    for frame in scenario.frames:
        restart = frame["epoch"] and frame["restart"]
        if restart:
            m = 0
            history = [[] for _ in range(tuners)]
            started = True
        if frame["apply"]:
            active = frame["shadow"]
        if active is None:
            active = Shadow(tuners)
        for t in range(tuners):
            zero = restart or (frame["apply"] and active.restart[t])
            current = 0 if zero else phase[t]
            phase[t] = (current + active.freq[t]) & 0xFFFFFFFF
            history[t].append(mix(frame["bins"][active.sel[t]], current))
        if started and m % 2 == 0:
            channel = []
            for t in range(tuners):
                acc_i = sum(h * history[t][m - i][0] for i, h in enumerate(HALFBAND) if m - i >= 0)
                acc_q = sum(h * history[t][m - i][1] for i, h in enumerate(HALFBAND) if m - i >= 0)
                channel.append((sat(acc_i >> 10, 12), sat(acc_q >> 10, 12)))
            samples.append({"c": channel, "epoch": frame["epoch"], "restart": restart,
                            "thr": list(active.thr)})
        m += 1
    return samples


def statistics(scenario, samples, reads_by_epoch):
    tuners = scenario.tuners
    locked = False
    overruns = 0
    snapshots = []
    counts = None
    pending = None
    pending_overruns = 0
    epoch_index = -1
    for sample in samples:
        if sample["epoch"]:
            epoch_index += 1
            if not sample["restart"] and counts is not None:
                if locked:
                    overruns += 1
                else:
                    # Word 0 is frozen when the snapshot is taken
                    pending = counts
                    pending_overruns = overruns
                    locked = True
            counts = {"n": 0, "i": [[0] * 4 for _ in range(tuners)],
                      "q": [[0] * 4 for _ in range(tuners)], "p": [0] * tuners}
            if locked and reads_by_epoch[epoch_index]:
                snapshots.append({"counts": pending, "overruns": pending_overruns})
                locked = False
        counts["n"] += 1
        for t, (ci, cq) in enumerate(sample["c"]):
            thr = sample["thr"][t]
            counts["i"][t][code(ci, thr)] = min(STATE_MAX, counts["i"][t][code(ci, thr)] + 1)
            counts["q"][t][code(cq, thr)] = min(STATE_MAX, counts["q"][t][code(cq, thr)] + 1)
            counts["p"][t] = min(POWER_MAX, counts["p"][t] + ((ci * ci + cq * cq) >> 4))
    return snapshots


def snapshot_words(tuners, snapshot, phase_errors):
    words = [0] * 64
    counts = snapshot["counts"]
    words[0] = (phase_errors << 16) | snapshot["overruns"]
    words[1] = counts["n"]
    for t in range(tuners):
        for c in range(4):
            words[2 + 9 * t + c] = counts["i"][t][c]
            words[2 + 9 * t + 4 + c] = counts["q"][t][c]
        words[2 + 9 * t + 8] = counts["p"][t]
    return words


@pytest.mark.parametrize("tuners", [4, 5])
def test_back(tuners):
    work, binary = build("back_harness", tuners)
    scenario = make_scenario(tuners, seed=1000 + tuners)
    with open(work / "stimulus.txt", "w") as handle:
        for line in scenario.lines:
            handle.write(" ".join(str(v) for v in line) + "\n")
    say(f"TUNERS={tuners}: {len(scenario.lines)} cycles, {len(scenario.frames)} frames")
    subprocess.run([str(binary)], cwd=work, check=True, capture_output=True, text=True, timeout=120)
    trace = [line.split() for line in open(work / "trace.txt")]

    # Drop everything before the first restart
    outputs = [row for row in trace if row[0] == "C"]
    halfband = [row for row in trace if row[0] == "H"]
    first = next(k for k, row in enumerate(outputs) if row[3] == "1" and row[4] == "1")
    outputs = outputs[first:]
    halfband = halfband[first * tuners:]
    expected = reference(scenario)
    say(f"TUNERS={tuners}: {len(expected)} channel samples expected, {len(outputs)} seen")
    assert len(outputs) == len(expected)

    # Channel samples and their codes
    for j, (row, sample) in enumerate(zip(outputs, expected)):
        for t in range(tuners):
            seen = (int(halfband[j * tuners + t][2]), int(halfband[j * tuners + t][3]))
            assert seen == sample["c"][t], f"sample {j} tuner {t}: {seen} != {sample['c'][t]}"
        data = int(row[2])
        for t, (ci, cq) in enumerate(sample["c"]):
            thr = sample["thr"][t]
            want = (code(ci, thr) << 2) | code(cq, thr)
            assert (data >> (4 * t)) & 15 == want, f"sample {j} tuner {t}: code"
        assert int(row[3]) == sample["epoch"], f"sample {j}: ch_epoch"
        assert int(row[4]) == (1 if sample["restart"] else 0), f"sample {j}: ch_restart"
    say(f"TUNERS={tuners}: channel samples and codes match")

    # Saturation was reached in both filters
    assert any(abs(v) == 2047 or v == -2048 for s in expected for c in s["c"] for v in c)

    # Snapshots, read in the epochs with the reader enabled
    reads_by_epoch = [1, 0, 1, 1, 1, 1]
    snapshots = statistics(scenario, expected, reads_by_epoch)
    reads = [row for row in trace if row[0] == "S"]
    assert len(reads) == 64 * len(snapshots), f"{len(reads) // 64} snapshot reads, {len(snapshots)} expected"
    errors = 0
    for k, snapshot in enumerate(snapshots):
        words = snapshot_words(tuners, snapshot, 0)
        for address in range(64):
            _, read_address, value = reads[64 * k + address]
            assert int(read_address) == address
            value = int(value)
            if address == 0:
                errors = value >> 16
                assert value & 0xFFFF == snapshot["overruns"], f"snapshot {k}: overruns"
                continue
            assert value == words[address], f"snapshot {k} word {address}: {value} != {words[address]}"
    assert errors == 2
    assert snapshots[-1]["overruns"] == 1
    say(f"TUNERS={tuners}: {len(snapshots)} snapshots match, one overrun, two phase errors")

    # Arm, flight and restart mask
    takes = [row for row in trace if row[0] == "T"]
    dones = [row for row in trace if row[0] == "A"]
    assert len(takes) == 3 and len(dones) == 3
    for take, done in zip(takes, dones):
        assert int(take[2]) == 2, "in flight and no longer armed after the take"
        assert int(done[2]) == 2, "in flight until apply_done acts"
        assert int(done[1]) - int(take[1]) <= 160
    final = next(row for row in trace if row[0] == "R")
    assert final[1] == "0" and final[2] == "0"
    say(f"TUNERS={tuners}: arm, flight and restart mask follow the changes")
