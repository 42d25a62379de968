#!/usr/bin/env python3
"""Channel bank testbench cases"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dbbc_model as model  # noqa: E402

OUT = ROOT / "tests" / "cases" / "bank"
TUNERS = model.TUNERS
MAGIC = 0xDBBC0001

REC_EOF, REC_RUN, REC_SEGMENT, REC_MARKER, REC_LINK = 0x00, 0x01, 0x02, 0x03, 0x04
REC_LINK_RESET, REC_READY, REC_BLOCK, REC_DISCARD, REC_STATS, REC_END = (
    0x05, 0x06, 0x07, 0x08, 0x09, 0x0A)

END_RUN, END_SAMPLE_RESET, END_BOTH_RESETS = 0, 1, 2
ALIGN_NONE, ALIGN_LINK, ALIGN_OUTPUT = 0, 1, 2
READY_HIGH, READY_LOW, READY_TOGGLE, READY_BURSTS = 0, 1, 2, 3
KIND_CODE = {"first": 0, "on": 1, "off": 2}

LINK_PROBE = 1
LINK_HOLD = 2
LINK_AFTER_RESET = 4
OPT_DISCARDS = 1 << 0
OPT_TRANSIT = 1 << 8
OPT_STOPPED = 1 << 9
RUN_THROUGHPUT = 1
RUN_TEST_MODE = 2

# Minimum reset length: 8 link cycles
RESET_PS = 128000
SEND_MARGIN = 700
TRANSIT_STEP = 30
PROBE_LEAD = 6
SATURATE_SEED = 0x81AF14C1
CUT_INDEX = 40
CUT_OFFSET = 5


class Segment:

    def __init__(self, rng, length, extra=400):
        self.length = length
        self.extra = extra
        self.params = [random_params(rng) for _ in range(4)]
        self.markers = [[] for _ in range(4)]
        self.changes = [[] for _ in range(4)]
        self.top_writes = []
        self.link = []
        self.link_resets = []
        self.ready = [(0, READY_HIGH, 0)]
        self.end = (END_RUN, 0, ALIGN_NONE, 0, 0, 0)
        self.options = 0
        self.tail = 6000
        self.overflow = {}

    # Add a link packet
    def packet(self, send_at, words, flags=0, probe=0):
        self.link.append((send_at, flags, probe, words))
        return len(self.link) - 1

    # Add a configuration change taken at a marker
    def change(self, target, marker, writes, send_at="auto", arm=True):
        partitions = range(4) if target == 4 else [target]
        for p in partitions:
            if marker not in self.markers[p]:
                raise ValueError("no marker at %d on IF %d" % (marker, p))
            self.changes[p].append((marker, list(writes)))
        flags = 0
        if send_at == "auto":
            send_at = marker - SEND_MARGIN
        elif send_at == "reset":
            send_at = -1
            flags = LINK_AFTER_RESET
        for addr, data in writes:
            self.packet(send_at, model.link_write(target, addr, data), flags)
            send_at = None
            flags = 0
        if arm:
            self.packet(send_at, model.link_arm(target), flags)

    def top_write(self, send_at, addr, data):
        self.packet(send_at, model.link_write(8, addr, data))
        self.top_writes.append((send_at + 200, addr, data))

    # Check that every change is armed between the marker before and its own
    def check_arms(self):
        armed = {p: {marker: False for marker, _ in self.changes[p]} for p in range(4)}
        time = 0
        for send_at, flags, probe, words in self.link:
            if send_at is not None and send_at >= 0:
                time = max(time, send_at + (PROBE_LEAD if flags & LINK_PROBE else 0))
            time += 2 * len(words)
            data = words[0][0]
            if data >> 12 != 2:
                continue
            targets = range(4) if (data >> 8) & 15 == 4 else [(data >> 8) & 15]
            for p in targets:
                later = [m for m in self.markers[p] if m > time]
                if not later or later[0] not in armed[p]:
                    raise ValueError("ARM of IF %d at %d is taken at no change" % (p, time))
                marker = later[0]
                if time > marker - 250:
                    raise ValueError("ARM of IF %d at %d too close to marker %d" % (p, time, marker))
                armed[p][marker] = True
        for p in range(4):
            for marker, done in sorted(armed[p].items()):
                if not done:
                    raise ValueError("change of IF %d at marker %d is never armed" % (p, marker))

    def run(self):
        self.check_arms()
        length = self.length + self.extra
        samples = [model.stimulus(p, length) for p in self.params]
        changes = []
        for p in range(4):
            merged = {}
            for marker, writes in self.changes[p]:
                merged.setdefault(marker, []).extend(writes)
            changes.append(sorted(merged.items()))
        markers = [sorted(m) for m in self.markers]
        self.result = model.Bank(TUNERS).run(samples, markers, changes, self.top_writes,
                                             overflow=self.overflow)
        return self.result


def random_params(rng):
    return {"seed": rng.getrandbits(32) | 1, "step": rng.getrandbits(32),
            "amp": rng.randint(40, 110), "noise_shift": rng.randint(1, 4)}


def random_writes(rng, count):
    writes = []
    for _ in range(count):
        t = rng.randrange(TUNERS)
        kind = rng.randrange(6)
        if kind == 0:
            writes += model.thr_write(t, rng.randint(4, 120))
        elif kind == 1:
            writes += model.sel_write(t, rng.randrange(8))
        elif kind == 2:
            writes += [(model.REG_TUNER + 4 * t + 2, rng.getrandbits(16) >> rng.randint(0, 4))]
        elif kind == 3:
            writes += [(model.REG_TUNER + 4 * t + 1 + rng.randrange(2), rng.getrandbits(16))]
        elif kind == 4:
            k = rng.randrange(16)
            value = model.COEF_RESET[k] + rng.randint(-60, 60)
            writes += [(model.REG_COEF + k, value & 0xFFF)]
        else:
            writes += model.restart_write(1 << t)
    return writes


def tuner_setup(rng):
    writes = []
    for t in range(TUNERS):
        writes += model.sel_write(t, rng.randrange(8))
        writes += model.freq_writes(t, rng.getrandbits(32) >> rng.randint(3, 8))
        writes += model.thr_write(t, rng.randint(6, 60))
    return writes


# Encode one segment
def encode_segment(segment):
    out = segment.run()
    words = []

    def record(kind, body):
        words.append((kind << 24) | len(body))
        words.extend(int(v) & 0xFFFFFFFF for v in body)

    end_kind, reset_ps, align, a, b, c = segment.end
    body = [segment.length, end_kind, reset_ps, align, a, b, c, segment.options, segment.tail]
    for p in segment.params:
        body += [p["seed"], p["step"], p["amp"], p["noise_shift"]]
    record(REC_SEGMENT, body)

    # markers as the model classified them
    for p in range(4):
        for entry in out.partitions[p].markers:
            # A cut marker bounds the phase errors as its own kind would and takes no snapshot
            kind = entry["kind"]
            if kind == "cut":
                kind = "off" if entry["cut_kind"] == "off" else "first"
            record(REC_MARKER, [p, entry["sample"], KIND_CODE[kind]])

    for send_at, flags, probe, packet in segment.link:
        body = [send_at if send_at is not None else 0xFFFFFFFE, flags, probe, len(packet)]
        body += [(first << 16) | data for data, first in packet]
        record(REC_LINK, body)
    for entry in segment.link_resets:
        record(REC_LINK_RESET, list(entry))
    for entry in segment.ready:
        record(REC_READY, list(entry))

    # expected blocks and restart discards
    blocks = 0
    for p in range(4):
        result = out.partitions[p]
        for t in range(TUNERS):
            tag = 8 * p + t
            for sequence, (header, payload) in sorted(out.data[tag].items()):
                first = block_first(result, sequence)
                n_last = int(result.n_last[first + model.BLOCK_SAMPLES - 1])
                record(REC_BLOCK, [tag, sequence, header[3], header[4], n_last] + payload)
                blocks += 1
            for sequence, sample in out.discarded[tag].items():
                record(REC_DISCARD, [tag, sequence, sample])

    # expected statistics snapshots
    snapshots = 0
    for p in range(4):
        result = out.partitions[p]
        for number, (header, payload) in enumerate(out.stats[p]):
            sample = result.snapshots[number]["sample"]
            record(REC_STATS, [p, number, header[3], sample] + payload[1:2 + 9 * TUNERS])
            snapshots += 1
    record(REC_END, [])
    return words, blocks, snapshots


# First channel sample of a block, counted as the model packs
def block_spans(result):
    starts = [int(j) for j in result.restart.nonzero()[0]] + [len(result.restart)]
    spans = []
    for number in range(len(starts) - 1):
        lo, hi = starts[number], starts[number + 1]
        full = (hi - lo) // model.BLOCK_SAMPLES
        for block in range(full):
            spans.append((lo + block * model.BLOCK_SAMPLES, True, hi))
        if (hi - lo) % model.BLOCK_SAMPLES:
            spans.append((lo + full * model.BLOCK_SAMPLES, False, hi))
    return spans


def block_first(result, sequence):
    return block_spans(result)[sequence][0]


def write_case(name, segments, flags=0, out=OUT):
    words = [(REC_RUN << 24) | 1, flags]
    blocks = snapshots = 0
    for number, segment in enumerate(segments):
        body, b, s = encode_segment(segment)
        words += body
        blocks += b
        snapshots += s
    words.append(REC_EOF << 24)
    words = [MAGIC, len(words) + 2] + words
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    path = out / (name + ".hex")
    path.write_text("".join("%08x\n" % w for w in words))
    print("%-14s %2d segments %4d blocks %4d snapshots %7d words" % (
        name, len(segments), blocks, snapshots, len(words)))


# Sustained full-rate workload
def case_workload():
    rng = random.Random(101)
    first = 800
    segment = Segment(rng, 105500)
    for p in range(4):
        segment.markers[p] = [first + 8192 * k for k in range(12)]
    for p in range(4):
        segment.change(p, first, tuner_setup(rng), send_at=-1 if p == 0 else None, arm=False)
    segment.packet(None, model.link_arm(4))
    segment.change(1, first + 8192 * 4, model.thr_write(2, 33) + model.sel_write(0, 5))
    return [segment], RUN_THROUGHPUT


# Arm and writes in every cycle of the transit
def case_config():
    rng = random.Random(202)
    segment = Segment(rng, 38800)
    segment.options |= OPT_TRANSIT
    for p in range(4):
        segment.markers[p] = [64 + 263 * p + 1024 * k for k in range(38)]
        segment.markers[p] = [m for m in segment.markers[p] if m < segment.length - 3000]

    # first change after the first marker
    for p in range(4):
        segment.change(p, segment.markers[p][1], tuner_setup(rng),
                       send_at=segment.markers[p][0] + 200)

    # next change lands while the previous one is in flight
    events = sorted((m, p, k) for p in range(4)
                    for k, m in enumerate(segment.markers[p][1:-1], start=1))
    for index, (marker, p, k) in enumerate(events):
        base = index % TRANSIT_STEP
        writes_first = (index // TRANSIT_STEP) % 2 == 0
        following = segment.markers[p][k + 1]
        writes = random_writes(rng, 3)
        segment.changes[p].append((following, writes))
        if writes_first:
            kinds = ["w", "a", "w", "a", "w", "a"]
        else:
            kinds = ["a", "w", "a", "w", "a", "w", "a"]
        queue = list(writes)
        for slot, kind in enumerate(kinds):
            send_at = marker + base + TRANSIT_STEP * slot - PROBE_LEAD if slot < 6 else None
            flags = LINK_PROBE if slot < 6 else 0
            if kind == "w":
                addr, data = queue.pop(0)
                segment.packet(send_at, model.link_write(p, addr, data), flags, p)
            else:
                segment.packet(send_at, model.link_arm(p), flags, p)
    return [segment], 0


# Back pressure: none, every other cycle, bursts and overflow
def case_backpressure():
    rng = random.Random(303)
    segment = Segment(rng, 112000)
    segment.options |= OPT_DISCARDS
    segment.tail = 9000
    for p in range(4):
        first = 800 + 2 * p
        segment.markers[p] = [first] + [first + 69200 + 8192 * k for k in range(5)]
    for p in range(4):
        segment.change(p, 800 + 2 * p, tuner_setup(rng), send_at=-1 if p == 0 else None,
                       arm=False)
    segment.packet(None, model.link_arm(4))

    # second blocks complete while the first are held, so they are discarded
    segment.ready = [(0, READY_LOW, 0), (67000, READY_TOGGLE, 0), (81000, READY_BURSTS, 24)]
    return [segment], 0


def reset_segments(rng, count, end_kind, traffic):
    segments = []
    for number in range(count):
        phase = number % 16
        length = 2300 + rng.randrange(200)
        segment = Segment(rng, length)
        segment.tail = 600
        first = 400 + phase
        for p in range(4):
            segment.markers[p] = [first + 4 * p, first + 4 * p + 1024]
        target = number % 4
        writes = model.thr_write(rng.randrange(TUNERS), rng.randint(4, 90))
        writes += model.sel_write(rng.randrange(TUNERS), rng.randrange(8))
        segment.change(target, segment.markers[target][0], writes, send_at=-1)
        if traffic:
            segment.ready = [(0, READY_BURSTS, 6)]

        # reset lands in a given cycle of a link transfer
        probe = segment.packet(length - 60, model.link_write(target, 0x13, 0x20))
        segment.end = (end_kind, RESET_PS, ALIGN_LINK, probe, 1, number % 16)
        segments.append(segment)
    return segments


# Sample reset alone, in traffic and in each cycle of a transfer
def case_reset_sample():
    rng = random.Random(404)
    first = Segment(rng, 36000)
    first.tail = 4000
    for p in range(4):
        first.markers[p] = [40 + p + 4096 * k for k in range(9)]
    for p in range(4):
        first.change(p, first.markers[p][1], tuner_setup(rng), send_at=-1 if p == 0 else None)

    # packet cut by the reset, its rest sent after it
    first.packet(32000, model.link_write(2, 0x13, 0x1113), LINK_HOLD)
    first.end = (END_SAMPLE_RESET, RESET_PS, ALIGN_OUTPUT, 3, 100, 0)
    segments = [first] + reset_segments(rng, 16, END_SAMPLE_RESET, True)
    segments[-1].end = (END_RUN, 0, ALIGN_NONE, 0, 0, 0)
    return segments, 0


# Link reset alone, in traffic and in each cycle of a transfer
def case_reset_link():
    rng = random.Random(505)
    segment = Segment(rng, 47000)
    segment.tail = 4000
    for p in range(4):
        segment.markers[p] = [48 + 3 * p + 1024 * k for k in range(39)]
    for p in range(4):
        segment.change(p, segment.markers[p][1], tuner_setup(rng),
                       send_at=segment.markers[p][0] + 200)

    # known value in thr[0] of IF 0, written again by the packets cut below
    segment.change(0, segment.markers[0][2], model.thr_write(0, 0x113))
    for number in range(16):
        index = 4 + 2 * number
        target = number % 4
        hold = number % 3 == 2
        cut = segment.packet(segment.markers[0][index] - 900,
                             model.link_write(0, 0x13, 0x1113), LINK_HOLD if hold else 0)
        segment.link_resets.append((0, RESET_PS, cut, 0 if hold else 1, number % 16))

        # correct packet in the first cycle after the reset
        writes = model.thr_write(1 + rng.randrange(TUNERS - 1), rng.randint(4, 90))
        writes += model.sel_write(rng.randrange(TUNERS), rng.randrange(8))
        segment.change(target, segment.markers[target][index], writes, send_at="reset")
    segment.ready = [(0, READY_HIGH, 0), (30000, READY_BURSTS, 4)]
    return [segment], 0


# Both resets together at the minimum length
def case_reset_both():
    rng = random.Random(606)
    segments = reset_segments(rng, 16, END_BOTH_RESETS, False)
    segments[-1].end = (END_RUN, 0, ALIGN_NONE, 0, 0, 0)
    return segments, 0


# Late, missing, early, short and off-phase markers
def case_markers():
    rng = random.Random(707)
    segment = Segment(rng, 50500)
    segment.tail = 5000
    limit = segment.length - 3000

    # IF 1 carries a full-scale tone at one eighth of the sample rate
    segment.params[1] = {"seed": SATURATE_SEED, "step": 0x20000000, "amp": 127, "noise_shift": 2}

    # IF 0 as reference, IF 1 late then off phase, IF 2 missing one, IF 3 early and short
    base = [64 + 1024 * k for k in range(60)]
    off = base[11] + 100 + 517
    segment.markers[0] = base
    segment.markers[1] = [m + 100 for m in base[:12]] + [off + 1024 * k for k in range(60)]
    segment.markers[2] = [m for k, m in enumerate(base) if k != 6 and k < CUT_INDEX]
    cut_take = base[CUT_INDEX] + 3
    segment.markers[2] += [cut_take, cut_take + CUT_OFFSET]
    segment.markers[3] = sorted([m - 32 for m in base]
                                + [base[9] - 32 + 512, base[11] - 32 + 1008])
    for p in range(4):
        segment.markers[p] = [m for m in segment.markers[p] if m < limit]

    # Full-scale taps on IF 1 drive the stage-2 difference at the -j twiddle to -2048
    saturate = [-2048 if k % 4 in (0, 3) else 2047 for k in range(16)]
    for p in range(4):
        writes = tuner_setup(rng)
        if p == 1:
            writes += (model.coef_writes(saturate) + model.sel_write(2, 3)
                       + model.sel_write(3, 7))
        segment.change(p, segment.markers[p][1], writes, send_at=segment.markers[p][0] + 200)

    # short epochs of IF 3 may lose their statistics
    segment.options |= 0x8 << 4

    # bring IF 2 back to the count of the others after its missed marker, and move
    # IF 0 on by 2^16 epochs with its preset written before the others
    segment.top_write(base[8] - 680, model.TOP_PRESET + 0, 8)
    segment.top_write(base[8] - 640, model.TOP_PRESET + 1, 1)
    segment.top_write(base[8] - 600, model.TOP_PRESET + 4, 8)
    segment.top_write(base[8] - 560, model.TOP_PRESET + 5, 0)
    segment.top_write(base[8] - 520, model.TOP_LOAD, (1 << 2) | (1 << 0))
    segment.change(3, base[14] - 32, model.thr_write(1, 9))

    # load IF 3 from a preset that a write to an unused top address must leave alone
    segment.top_write(base[16] + 60, model.TOP_PRESET + 6, 0x0123)
    segment.top_write(base[16] + 100, model.TOP_PRESET + 7, 0x4567)
    segment.top_write(base[16] + 140, 0x0F, 0xA5A5)
    segment.top_write(base[16] + 180, model.TOP_LOAD, 1 << 3)

    # IF 2 takes a change at an off-phase marker whose frame the next marker cuts short.
    # These are its last markers, so no epoch count of IF 2 is sent after them. The
    # changes of the other IFs sent later land only if the cut change leaves the pipeline.
    segment.change(2, cut_take, model.thr_write(0, 70) + model.sel_write(3, 6)
                   + [(model.REG_COEF + 12, 0x520)], send_at=base[CUT_INDEX - 1] + 200)
    segment.change(0, base[CUT_INDEX + 2], model.sel_write(1, 2) + model.thr_write(1, 21))
    segment.change(3, base[CUT_INDEX + 3] - 32, model.freq_writes(2, 0x01230000))
    return [segment], 0


# Test mode: sample resets with the clock stopped in each cycle after a WRITE to all partitions
def case_bypass():
    rng = random.Random(909)

    # Zero every coefficient but coef[0] on a full-scale input at 0 Hz. A write that a reset
    # failed to clear sets coef[0] to 0, and moves the I part of the channel samples from -1 to 0.
    dc = {"seed": 0x2F1D35C7, "step": 0, "amp": 127, "noise_shift": 7}
    zeros = [(model.REG_COEF + k, 0) for k in range(1, 16)]
    segments = []
    for number in range(18):
        segment = Segment(rng, 2200)
        segment.params = [dict(dc, seed=dc["seed"] + 2 * p) for p in range(4)]
        segment.tail = 300
        first = 400 + number % 16
        for p in range(4):
            segment.markers[p] = [first, first + 1024]
        segment.change(4, first, zeros, send_at=-1)

        # A write after the change is taken sends the parser's cancel, so the probe needs none
        segment.packet(first + 200, model.link_write(4, model.REG_COEF + 1, 0))
        probe = segment.packet(segment.length - 60, model.link_write(4, model.REG_COEF + 1, 0))
        segment.end = (END_SAMPLE_RESET, RESET_PS, ALIGN_LINK, probe, 1, max(number - 1, 0))
        segment.options |= OPT_STOPPED
        segments.append(segment)

    # The first reset keeps the clock running. The second comes with a statistics packet held
    # by back pressure, which the reset must drop at once.
    segments[0].options &= ~OPT_STOPPED
    segments[1].ready = [(0, READY_HIGH, 0), (1500, READY_LOW, 0)]
    segments[1].tail = 800
    segments[-1].end = (END_RUN, 0, ALIGN_NONE, 0, 0, 0)
    return segments, RUN_TEST_MODE


# A change at an on-phase marker whose frame the next marker cuts short
def case_cut():
    rng = random.Random(808)
    segment = Segment(rng, 12500)
    segment.tail = 3000
    base = [64 + 1024 * k for k in range(11)]
    for p in range(4):
        segment.markers[p] = list(base)
    segment.markers[2] = base[:5] + [base[4] + CUT_OFFSET] + [m + CUT_OFFSET for m in base[5:]]
    for p in range(4):
        segment.change(p, base[1], tuner_setup(rng), send_at=base[0] + 200)

    # Later changes on the same IF and on another land only if the cut one leaves the pipeline
    segment.change(2, base[4], model.thr_write(0, 70) + model.sel_write(3, 6)
                   + [(model.REG_COEF + 12, 0x520)], send_at=base[3] + 200)
    segment.change(2, base[6] + CUT_OFFSET, model.thr_write(3, 12))
    segment.change(0, base[7], model.sel_write(1, 2) + model.thr_write(1, 21))
    return [segment], 0


CASES = {
    "workload": case_workload,
    "config": case_config,
    "backpressure": case_backpressure,
    "reset_sample": case_reset_sample,
    "reset_link": case_reset_link,
    "reset_both": case_reset_both,
    "markers": case_markers,
    "cut": case_cut,
    "bypass": case_bypass,
}


def generate(names=None, out=OUT):
    for name in names or list(CASES):
        segments, flags = CASES[name]()
        write_case(name, segments, flags, out)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the bank testbench cases")
    parser.add_argument("names", nargs="*", metavar="NAME", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(OUT), help="folder to write (default: %(default)s)")
    args = parser.parse_args(argv[1:])
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    generate(args.names, args.out)


if __name__ == "__main__":
    main(sys.argv)
