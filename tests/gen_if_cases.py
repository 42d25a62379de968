#!/usr/bin/env python3
"""IF partition test cases"""

import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dbbc_model as model  # noqa: E402

OUT = ROOT / "tests" / "cases" / "if"
TUNERS = 4
SNAP_WORDS = 2 + 9 * TUNERS
NEVER = 0xFFFFFF

OP_SEED = 0x01
OP_STEP = 0x02
OP_LEVEL = 0x03
OP_TEST_MODE = 0x04
OP_MARKER = 0x10
OP_WRITE = 0x20
OP_ARM = 0x21
OP_RAW_WRITE = 0x28
OP_RAW_ARM = 0x29
OP_RAW_CANCEL = 0x2A
OP_STATUS = 0x30
OP_RESET = 0x40
OP_END = 0x4F

RESET_CYCLES = 16
RESET_TRAFFIC = 1 << 16
RESET_STOPPED = 1 << 17
DRAIN = 100

# Snapshot timing the bench can rely on: stat_valid at most 7 + 64 + 32 cycles
# after the marker, 66 cycles to read, and stat_done kept clear of the window
# in which the marker's own flag is still on its way to the requantizer.
READ_DONE = 176
BEFORE_MARKER = 8
AFTER_MARKER = 100

STATUS_IDLE = 0
STATUS_ARMED = 1
STATUS_FLIGHT = 2

# Cycles from the marker that takes a change until reg_status reads idle
CHANGE_TRANSIT = 54


class Segment:

    def __init__(self, length, reset=None, traffic=False, stopped=False):
        self.length = length
        self.reset = reset
        self.traffic = traffic
        self.stopped = stopped
        self.markers = []
        self.changes = []
        self.requests = []
        self.release = {}
        self.release_delay = 200
        self.alternatives = []

    def marker(self, n):
        self.markers.append(n)

    def request(self, n, op, arg=0):
        self.requests.append((n, op, arg))

    def writes(self, n, writes, arm=True):
        for addr, data in writes:
            self.request(n, OP_WRITE, (addr << 16) | (data & 0xFFFF))
        if arm:
            self.request(n, OP_ARM)

    def status(self, n, value):
        self.request(n, OP_STATUS, value)

    def release_time(self, number, sample):
        if sample in self.release:
            return self.release[sample]
        later = sorted(m for m in self.markers if m > sample)
        when = sample + max(self.release_delay, READ_DONE)

        # Keep stat_done out of the window around each later marker
        for m in later:
            if m - BEFORE_MARKER < when <= m + AFTER_MARKER:
                if m - BEFORE_MARKER >= sample + READ_DONE:
                    when = m - BEFORE_MARKER
                else:
                    when = m + AFTER_MARKER + 1
        return when


class Case:

    def __init__(self, name, seed, step, amp, noise_shift, test_mode=False):
        self.name = name
        self.params = {"seed": seed, "step": step, "amp": amp, "noise_shift": noise_shift}
        self.test_mode = test_mode
        self.segments = []

    def segment(self, length, reset=None, traffic=False, stopped=False):
        if stopped and traffic:
            raise ValueError("%s: no IF traffic while the clock is stopped" % self.name)
        seg = Segment(length, reset, traffic, stopped)
        self.segments.append(seg)
        return seg


def run_model(case, seg, changes):
    xi, xq = model.stimulus(case.params, seg.length)
    markers = sorted(seg.markers)
    return model.Partition(TUNERS).run((xi, xq), markers, changes, seg.release_time)


def check_release(case, number, seg, result):
    for snap in result.snapshots:
        release = snap["release"]
        if release >= seg.length:
            continue
        if release < snap["sample"] + READ_DONE:
            raise ValueError("%s: snapshot of marker %d released before it is read"
                             % (case.name, snap["sample"]))
        for m in seg.markers:
            if m > snap["sample"] and m - BEFORE_MARKER < release <= m + AFTER_MARKER:
                raise ValueError("%s segment %d: release %d too close to marker %d"
                                 % (case.name, number, release, m))


def write_case(case, out=None):
    cmd = []
    ch = []
    alt = []
    snap = []
    summary = []
    p = case.params
    cmd.append((OP_SEED, 0, p["seed"]))
    cmd.append((OP_STEP, 0, p["step"]))
    cmd.append((OP_LEVEL, 0, (p["amp"] << 8) | p["noise_shift"]))
    if case.test_mode:
        cmd.append((OP_TEST_MODE, 0, 1))
    group_next = 1
    for number, seg in enumerate(case.segments):
        markers = sorted(seg.markers)

        # Only a reset with traffic, or any reset in test mode, ends on the first accepted sample
        after_traffic = number > 0 and (case.segments[number - 1].traffic or case.test_mode)
        if markers and markers[0] < 32 and not after_traffic:
            raise ValueError("%s: first marker before sample 32" % case.name)
        main = run_model(case, seg, seg.changes)
        check_release(case, number, seg, main)

        # Race alternatives differ from the main result in their own group only
        data_group = np.zeros(len(main.data), dtype=np.int64)
        data_alt = np.array(main.data)
        snap_group = [0] * len(main.snapshots)
        snap_alt = [list(s["words"]) for s in main.snapshots]
        for changes in seg.alternatives:
            other = run_model(case, seg, changes)
            same_flags = (np.array_equal(other.n_last, main.n_last)
                          and np.array_equal(other.epoch, main.epoch)
                          and np.array_equal(other.restart, main.restart)
                          and len(other.snapshots) == len(main.snapshots))
            if not same_flags:
                raise ValueError("%s: alternative changes the sample flow" % case.name)
            group = group_next
            group_next += 1
            differ = np.flatnonzero(other.data != main.data)
            if np.any(data_group[differ]):
                raise ValueError("%s: race groups overlap" % case.name)
            data_group[differ] = group
            data_alt[differ] = other.data[differ]
            for k, (a, b) in enumerate(zip(main.snapshots, other.snapshots)):
                if a["words"] != b["words"]:
                    if snap_group[k]:
                        raise ValueError("%s: race groups overlap in a snapshot" % case.name)
                    snap_group[k] = group
                    snap_alt[k] = list(b["words"])
        if group_next > 127:
            raise ValueError("%s: too many race groups" % case.name)

        # Commands
        events = [(m, OP_MARKER, 0) for m in markers]
        events += seg.requests
        order = {OP_MARKER: 0, OP_STATUS: 1}
        events.sort(key=lambda e: (e[0], order.get(e[1], 2)))
        for n, op, arg in events:
            if n >= seg.length:
                raise ValueError("%s: event at %d after the segment end" % (case.name, n))
            cmd.append((op, n, arg))
        if seg.reset is not None:
            flags = (RESET_TRAFFIC if seg.traffic else 0) | (RESET_STOPPED if seg.stopped else 0)
            cmd.append((OP_RESET, seg.length, seg.reset | flags))
        else:
            cmd.append((OP_END, seg.length, DRAIN))

        # Channel samples
        for j in range(len(main.data)):
            group = int(data_group[j])
            word = (number << 56) | (group << 48) | ((1 if group else 0) << 44)
            word |= (int(main.restart[j]) << 41) | (int(main.epoch[j]) << 40)
            word |= (int(main.n_last[j]) << 16) | int(main.data[j])
            ch.append(word)
            if group:
                alt.append(int(data_alt[j]))

        # Snapshots
        for k, s in enumerate(main.snapshots):
            release = s["release"] if s["release"] < seg.length else NEVER
            group = snap_group[k]
            snap.append((number << 24) | s["sample"])
            snap.append(((1 if group else 0) << 31) | (group << 24) | release)
            snap.extend(s["words"])
            if group:
                snap.extend(snap_alt[k])

        overrun = sum(1 for m in main.markers if m["overrun"])
        summary.append("segment %d: %d samples, %d markers, %d channel samples, %d snapshots, "
                       "%d phase errors, %d overruns, %d race groups"
                       % (number, seg.length, len(markers), len(main.data),
                          len(main.snapshots), main.phase_errors, overrun,
                          len(seg.alternatives)))

    header = "// Generated by tests/gen_if_cases.py: do not edit\n"
    base = Path(out or OUT) / case.name
    with open(str(base) + ".cmd.hex", "w") as f:
        f.write(header)
        for op, n, arg in cmd:
            f.write("%x\n" % ((op << 56) | (n << 32) | (arg & 0xFFFFFFFF)))
    with open(str(base) + ".ch.hex", "w") as f:
        f.write(header)
        for word in ch:
            f.write("%x\n" % word)
    alt_path = Path(str(base) + ".alt.hex")
    if alt:
        with open(alt_path, "w") as f:
            f.write(header)
            for word in alt:
                f.write("%x\n" % word)
    elif alt_path.exists():
        alt_path.unlink()
    with open(str(base) + ".snap.hex", "w") as f:
        f.write(header)
        for word in snap:
            f.write("%x\n" % word)
    print("%s:" % case.name)
    for line in summary:
        print("  " + line)


# Register write helpers

def tuner_setup(sel, freq, thr):
    writes = []
    for t in range(TUNERS):
        writes += model.sel_write(t, sel[t])
        writes += model.freq_writes(t, freq[t])
        writes += model.thr_write(t, thr[t])
    return writes


def change(seg, marker, writes, at):
    seg.writes(at, writes)
    seg.changes.append((marker, writes))
    seg.status(marker - 4, STATUS_ARMED)
    seg.status(marker + 10, STATUS_FLIGHT)


def settled(seg, marker):
    seg.status(marker + CHANGE_TRANSIT - 1, STATUS_FLIGHT)
    seg.status(marker + CHANGE_TRANSIT, STATUS_IDLE)


def thresholds_for(case, seg, sel, freq):
    """Thresholds near the RMS of each tuner's channel samples."""
    pilot = model.Partition(TUNERS)
    xi, xq = model.stimulus(case.params, seg.length)
    writes = tuner_setup(sel, freq, [16] * TUNERS)
    result = pilot.run((xi, xq), sorted(seg.markers), [(seg.markers[0], writes)])
    rms = np.sqrt(((result.ci.astype(float) ** 2 + result.cq.astype(float) ** 2) / 2).mean(axis=0))
    return [int(min(max(round(v), 1), 2047)) for v in rms]


# Cases

def workload():
    case = Case("workload", 0x2545F491, int(0.14 * 2 ** 32), 90, 3)
    seg = case.segment(22928)
    for k in range(6):
        seg.marker(400 + 4096 * k)
    sel = [1, 3, 6, 4]
    freq = [0x0C000000, 0xF4000000, 0x02000000, 0x10000001]
    thr = thresholds_for(case, seg, sel, freq)
    change(seg, 400, tuner_setup(sel, freq, thr), 40)
    return case


def config():
    case = Case("config", 0x9E3779B9, int(0.40 * 2 ** 32), 70, 2)
    markers = [64 + 512 * k for k in range(11)] + [5701, 6213, 6725]
    seg = case.segment(7325)
    for m in markers:
        seg.marker(m)
    rng = random.Random(11)
    coef = [rng.randrange(-600, 600) for _ in range(15)] + [1900]
    steps = [
        model.coef_writes(coef),
        model.sel_write(0, 5) + model.sel_write(2, 7),
        model.freq_writes(1, 0x1E000000),
        model.restart_write(0b0101),
        [w for t in range(TUNERS) for w in model.thr_write(t, 40 + 30 * t)],
        [(model.REG_TUNER + 4 * 3 + 1, 0x4321)],
        [(model.REG_TUNER + 2, 0x0900)] + model.sel_write(2, 4) + model.thr_write(1, 5),
        [(model.REG_COEF + 15, 0x700), (model.REG_COEF + 14, 0xF00)]
        + model.freq_writes(2, 0x87654321) + model.restart_write(0b1000),
        [(0x31, 0x1234), (0x20, 0x0005), (0x2F, 0xFFFF), (0x40, 0x0001), (0xFF, 0x00FF),
         (model.REG_TUNER + 4 * 1, 0xFFFD), (model.REG_TUNER + 4 * 2 + 3, 0xF9AB),
         (model.REG_RESTART, 0xFFF0)],
        [],
        model.freq_writes(0, 0x00800000) + model.thr_write(3, 2047),
    ]
    for k, writes in enumerate(steps):
        marker = markers[k + 1]
        change(seg, marker, writes, markers[k] + 180)
    return case


def transit():
    """Station requests in every cycle from just before a marker to past its transit."""
    case = Case("transit", 0x1B873593, int(0.31 * 2 ** 32), 80, 3)
    rng = random.Random(7)
    offsets = list(range(-12, 161))
    race = [d for d in offsets if -5 <= d <= 5]
    early = [d for d in offsets if d < -5]
    late = [d for d in offsets if d > 5]

    # A race trial is followed by trials that apply, so its outcomes join again
    order = []
    while race:
        order.append(race.pop(0))
        order += late[:3]
        late = late[3:]
    while early or late:
        if early:
            order.append(early.pop(0))
        order += late[:2]
        late = late[2:]
    spacing = 240
    first = 64
    markers = [first + spacing * (k + 1) for k in range(len(order) + 2)]
    seg = case.segment(markers[-1] + 200)
    seg.marker(first)
    for m in markers:
        seg.marker(m)

    def trial_writes(k):
        return ([(model.REG_COEF + k % 16, rng.randrange(-2048, 2048) & 0xFFF)]
                + model.freq_writes(k % TUNERS, rng.getrandbits(32))
                + model.thr_write((k + 1) % TUNERS, rng.randrange(4, 300))
                + model.sel_write((k + 2) % TUNERS, rng.randrange(8))
                + model.restart_write(0xF))

    writes = [trial_writes(k) for k in range(len(order) + 1)]

    # Change 0 is armed well before the first trial marker
    seg.writes(first + 40, writes[0])
    main = [(markers[0], writes[0])]
    alternatives = []
    for k, d in enumerate(order):
        marker = markers[k]
        seg.writes(marker + d, writes[k + 1])
        if d >= 6:
            seg.status(marker - 4, STATUS_ARMED)
            seg.status(marker + 10, STATUS_FLIGHT)
        taken = main + [(markers[k + 1], writes[k + 1])]
        cancelled = main[:-1] + [(None, main[-1][1]), (markers[k + 1], writes[k + 1])]
        if d <= -6:
            main = cancelled
        else:
            if -5 <= d <= 5:
                alternatives.append(len(main))
            main = taken
    seg.changes = main

    # Each race trial's other outcome: its pending change is cancelled
    for index in alternatives:
        other = main[:index - 1] + [(None, main[index - 1][1])] + main[index:]
        seg.alternatives.append(other)
    return case


def cancel():
    """Raw arm and cancel against a marker, in the marker cycle and around it."""
    case = Case("cancel", 0x85EBCA6B, int(0.07 * 2 ** 32), 100, 4)
    rng = random.Random(5)
    trials = []
    arm_race = [("arm", d) for d in range(-4, 5)]
    cancel_race = [("cancel", d) for d in range(-4, 5)]
    race = [x for pair in zip(arm_race, cancel_race) for x in pair]
    # A race trial is followed by one that applies at its first marker or
    # later in the trial, so the two outcomes join again at the next restart
    follow = ([("arm", d) for d in (-8, -7, -6, -5, 5, 6, 7, 8, -12, 12, -10, 10, -9, 9)]
              + [("cancel", d) for d in (5, 6, 7, 8)])
    while race:
        trials.append(race.pop(0))
        trials.append(follow.pop(0))
    trials += follow + [("cancel", d) for d in (-8, -7, -6, -5)]
    period = 520
    base0 = 64
    seg = case.segment(base0 + period * len(trials) + 300)
    main = []
    alternatives = []
    for k, (kind, d) in enumerate(trials):
        base = base0 + period * k
        marker = base + 192
        later = base + 384
        seg.marker(base)
        seg.marker(marker)
        seg.marker(later)
        writes = (model.thr_write(k % TUNERS, rng.randrange(2, 120))
                  + model.sel_write((k + 1) % TUNERS, rng.randrange(8))
                  + [(model.REG_COEF + k % 16, rng.randrange(-2048, 2048) & 0xFFF)])
        seg.status(base + 20, STATUS_IDLE)
        race_trial = -4 <= d <= 4
        if kind == "arm":
            seg.writes(base + 24, writes, arm=False)
            seg.request(marker + d, OP_RAW_ARM)
            early = (marker, writes)
            late = (later, writes)
            if race_trial:
                alternatives.append((len(main), late))
                main.append(early)
            else:
                main.append(early if d < 0 else late)
        else:
            seg.writes(base + 24, writes)
            seg.request(marker + d, OP_RAW_CANCEL)
            taken = (marker, writes)
            dropped = (None, writes)
            if race_trial:
                alternatives.append((len(main), dropped))
                main.append(taken)
            else:
                main.append(dropped if d < 0 else taken)
    seg.changes = main
    for index, other in alternatives:
        seg.alternatives.append(main[:index] + [other] + main[index + 1:])
    return case


def phase():
    """First marker at every phase of 16 after reset, then one off-phase marker."""
    case = Case("phase", 0xC2B2AE35, int(0.22 * 2 ** 32), 60, 2)
    for p in range(16):
        m0 = 48 + p
        off = 1 + p % 15
        markers = [m0, m0 + 192, m0 + 384, m0 + 576 + off, m0 + 768 + off, m0 + 960 + off]
        last = p == 15
        seg = case.segment(markers[-1] + 180, None if last else RESET_CYCLES)
        for m in markers:
            seg.marker(m)
    return case


def cut_markers(markers, shift):
    """Seven changes, each cut short by an off-phase marker 1 to 7 samples after its own."""
    trials = []
    previous = markers[-1]
    for d in range(1, 8):
        take = previous + 400 + shift
        trials.append((take, take + d, previous + 20))
        markers += [take, take + d]
        previous = take + d
    final = previous + 400
    markers += [final, final + 192]
    return trials, final


def cut_changes(seg, trials, final, rng):
    # Queue each next change while the cut one is in flight, so the parser holds it
    for k, (take, cut, at) in enumerate(trials):
        writes = ([(model.REG_COEF + rng.randrange(16), rng.randrange(-2048, 2048) & 0xFFF)
                   for _ in range(3)]
                  + model.sel_write(k % TUNERS, rng.randrange(8))
                  + model.thr_write((k + 1) % TUNERS, rng.randrange(4, 200))
                  + model.restart_write(1 << ((k + 2) % TUNERS)))
        if k % 2:
            writes += model.freq_writes((k + 3) % TUNERS, rng.getrandbits(32))
        change(seg, take, writes, at)
        seg.status(cut + 10, STATUS_FLIGHT)
        settled(seg, cut)
    change(seg, final, model.thr_write(0, 25) + model.sel_write(1, 0), trials[-1][1] + 20)
    settled(seg, final)


def offphase():
    """Off-phase markers at every offset, cut frames, a change at a restart, and changes
    taken at off-phase markers and cut short by the next one."""
    case = Case("offphase", 0x27D4EB2F, int(0.61 * 2 ** 32), 110, 3)
    markers = [64]
    at = 64
    for o in range(1, 16):
        at = at + 192
        markers.append(at)
        at = at + 192 + o
        markers.append(at)
    markers.append(at + 5)
    markers.append(at + 5 + 3)
    at = at + 8 + 192
    markers.append(at)
    change_marker = at + 400 + 11
    markers.append(change_marker)
    markers.append(change_marker + 16)
    markers.append(change_marker + 16 + 192)
    markers.append(change_marker + 16 + 192 + 24)
    markers.append(change_marker + 16 + 192 + 24 + 192)

    rng = random.Random(23)
    trials, final = cut_markers(markers, 5)

    seg = case.segment(markers[-1] + 300)
    for m in markers:
        seg.marker(m)
    writes = model.freq_writes(0, 0x05000000) + model.thr_write(2, 9) + model.sel_write(3, 2)
    change(seg, change_marker, writes, at + 30)
    cut_changes(seg, trials, final, rng)
    return case


def cut():
    """Changes taken at on-phase markers and cut short 1 to 7 samples later."""
    case = Case("cut", 0x3C6EF372, int(0.27 * 2 ** 32), 95, 3)
    markers = [64, 256]
    trials, final = cut_markers(markers, 0)
    seg = case.segment(markers[-1] + 300)
    for m in markers:
        seg.marker(m)
    cut_changes(seg, trials, final, random.Random(29))
    return case


def overrun():
    """Late, missing and short epochs against a slow reader."""
    case = Case("overrun", 0x165667B1, int(0.83 * 2 ** 32), 75, 2)
    m = [64]

    def add(gap):
        m.append(m[-1] + gap)
        return len(m) - 1

    add(1024)
    k2 = add(1024)
    add(1024)
    add(1008)
    add(2048)
    add(1024 + 48)
    add(1024 + 20)
    k8 = add(512)
    add(256)
    k10 = add(256)
    add(1024)
    add(1024)
    k13 = add(1024)
    add(1024)
    k15 = add(1024)
    add(1024)
    for _ in range(6):
        add(16)
    add(1024)
    add(1024)
    seg = case.segment(m[-1] + 300)
    for sample in m:
        seg.marker(sample)

    # Slow reads, a snapshot held over three markers, and a release just in time
    seg.release[m[k2]] = m[k2] + 1200
    seg.release[m[k8]] = m[k8] + 400
    seg.release[m[k10]] = m[k13] + 300
    seg.release[m[k15]] = m[k15 + 1] - BEFORE_MARKER
    return case


def reset():
    """Resets in mid-traffic at the minimum length, and accesses right after them."""
    case = Case("reset", 0xDEADBEEF, int(0.19 * 2 ** 32), 85, 3)

    # A locked snapshot, an overrun and a change in flight when the reset comes
    seg = case.segment(1088 + 20, RESET_CYCLES)
    for sample in (64, 576, 1088):
        seg.marker(sample)
    seg.release[576] = NEVER
    change(seg, 1088, model.thr_write(0, 7) + model.freq_writes(1, 0x01000000), 700)
    seg.requests = [r for r in seg.requests if r[0] < seg.length]

    # Writes in the first cycles after the release: the first two meet the
    # partition still in reset, behind its two-flop reset synchroniser
    seg = case.segment(576 + 100, RESET_CYCLES)
    seg.request(0, OP_RAW_WRITE, ((model.REG_TUNER + 3) << 16) | 100)
    seg.request(1, OP_RAW_WRITE, ((model.REG_TUNER + 7) << 16) | 101)
    seg.request(2, OP_RAW_WRITE, ((model.REG_TUNER + 11) << 16) | 102)
    seg.request(3, OP_RAW_ARM)
    seg.status(20, STATUS_ARMED)
    for sample in (64, 576):
        seg.marker(sample)
    seg.changes = [(64, model.thr_write(2, 102))]

    # An arm in the first accepted cycle and the earliest first marker
    seg = case.segment(32 + 1024 + 200)
    seg.request(2, OP_RAW_ARM)
    seg.status(10, STATUS_ARMED)
    for sample in (32, 32 + 512, 32 + 1024):
        seg.marker(sample)
    seg.changes = [(32, [])]
    return case


def saturate():
    """Saturated W8^1 and W8^3 outputs of the first FFT stage meeting the -j twiddle."""
    case = Case("saturate", 0x81AF14C1, 0x20000000, 127, 2)
    markers = [64 + 1024 * k for k in range(4)]
    seg = case.segment(markers[-1] + 300)
    for m in markers:
        seg.marker(m)

    # Set full-scale taps with a sign per branch. The W8^1 and W8^3 outputs of the first
    # stage then saturate in opposite directions, and their stage-2 difference reaches -2048.
    coef = [2047 if k % 4 in (0, 3) else -2048 for k in range(16)]
    writes = (model.coef_writes(coef) + model.sel_write(2, 3) + model.sel_write(3, 7)
              + model.thr_write(2, 700) + model.thr_write(3, 700))
    change(seg, markers[1], writes, markers[0] + 40)
    return case


def history():
    """IF traffic through resets, and first markers on the first samples after them."""
    case = Case("history", 0x68E31DA4, int(0.09 * 2 ** 32), 100, 2)

    # Stream before the first reset
    seg = case.segment(1300, RESET_CYCLES, traffic=True)
    for sample in (64, 576, 1088):
        seg.marker(sample)

    # The filter history of the first frames must hold zeros, not the samples before the reset
    for first in (0, 2, 1):
        last = first == 1
        seg = case.segment(1240, None if last else RESET_CYCLES, traffic=not last)
        for sample in (first, first + 512, first + 1024):
            seg.marker(sample)
        if first == 2:
            change(seg, first + 512, model.sel_write(1, 6) + model.thr_write(1, 30), first + 100)
    return case


def bypass():
    """Test mode: resets straight from the pin, with the clock running and with it stopped."""
    case = Case("bypass", 0x4F6CDD1D, int(0.13 * 2 ** 32), 120, 1, test_mode=True)

    # A locked snapshot when the reset comes, with the clock running
    seg = case.segment(1088 + 20, RESET_CYCLES)
    for sample in (64, 576, 1088):
        seg.marker(sample)
    seg.release[576] = NEVER

    # An early first marker, then a reset with the clock stopped and a change in flight
    seg = case.segment(2 + 512 + 20, RESET_CYCLES, stopped=True)
    for sample in (2, 2 + 512):
        seg.marker(sample)
    change(seg, 2 + 512, model.thr_write(1, 40) + model.sel_write(3, 5), 200)
    seg.requests = [r for r in seg.requests if r[0] < seg.length]

    # The first frame after a reset with the clock stopped takes zeros as its history. A
    # coefficient written at once and taken by the first marker weighs the sample 16 before
    # sample 0, and the default ones weigh the samples just before it.
    trials = [(3, 5, 2047), (6, 2, -2048), (5, 3, 2047)]
    for k, (first, index, value) in enumerate(trials):
        last = k == len(trials) - 1
        seg = case.segment(600, None if last else RESET_CYCLES, stopped=not last)
        writes = [(model.REG_COEF + index, value & 0xFFF)]
        seg.request(0, OP_RAW_WRITE, (writes[0][0] << 16) | writes[0][1])
        seg.request(1, OP_RAW_ARM)
        for sample in (first, first + 512):
            seg.marker(sample)
        seg.changes = [(first, writes)]
    return case


CASES = [workload, config, transit, cancel, phase, offphase, overrun, reset, saturate, history, cut,
         bypass]


def generate(names=None, out=None):
    unknown = set(names or []) - {build.__name__ for build in CASES}
    if unknown:
        raise ValueError("unknown case %s" % ", ".join(sorted(unknown)))
    out = Path(out or OUT)
    out.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        if names and build.__name__ not in names:
            continue
        write_case(build(), out)


def main():
    args = sys.argv[1:]
    out = None
    if "--out" in args:
        index = args.index("--out")
        if index + 1 >= len(args):
            sys.exit("--out needs a folder")
        out = args[index + 1]
        del args[index:index + 2]
    generate(args, out)


if __name__ == "__main__":
    main()
