"""Cattolica-DBBC reference model

The model computes the bank bit for bit on whole sample streams. Times are
input sample indices of an IF, with n = 0 the first sample after reset, and
markers are the indices of the samples that carry the epoch marker. A
marker whose frame 0 does not fit in the samples given is ignored.

Stimulus::

    xi, xq = stimulus({"seed": 1, "step": 0x01000000, "amp": 100, "noise_shift": 4}, n)

Partition::

    result = Partition(tuners=4).run((xi, xq), markers=[64, 16448, 32832],
                                     changes=[(16448, freq_writes(0, 0x10000000))],
                                     stat_release=None)

``changes`` is a list of (marker sample, [(address, data), ...]), in time
order. The writes go to the shadow registers in order and the whole set is
applied at that marker. An entry with the marker None stands for writes
without an arm (or with a cancelled one): they join the next change. The helpers ``coef_writes``, ``sel_write``, ``freq_writes``,
``thr_write`` and ``restart_write`` build the write lists.

``stat_release`` gives the sample at which each snapshot is unlocked
(``stat_done``). None unlocks it before the next marker, an integer unlocks
it that many samples after the marker that took it, and a list gives the
release sample of every snapshot in order (a missing entry never unlocks).
A marker at the release sample finds the snapshot unlocked.

.. list-table::
   :header-rows: 1

   * - Result
     - Contents
   * - ``data[j]``, ``code[j, t]``
     - ``ch_data`` of channel sample j, and its 4-bit sample of tuner t
   * - ``ci[j, t]``, ``cq[j, t]``
     - halfband outputs before the requantizer
   * - ``epoch[j]``, ``restart[j]``, ``apply[j]``
     - ``ch_epoch``, ``ch_restart`` and the apply flag of sample j
   * - ``n_last[j]``
     - index of the last input sample of frame 2j
   * - ``marker_of[j]``, ``offset[j]``
     - marker that started the epoch of sample j, and its sample offset
   * - ``markers[k]``
     - dict with sample, kind ("first", "on", "off", or "cut" for a marker whose frame 0 the next marker cuts short), apply, restarted
       (tuner mask), config, overrun, snapshot
   * - ``snapshots[s]``
     - dict with marker, sample, release and words (the ``stat_rdata``
       words 0 to 1 + 9 TUNERS)
   * - ``phase_errors``, ``overruns``
     - counts at the end of the run
   * - ``frames``
     - one row per complete frame after the first marker: start (index of
       branch 0), yi and yq [F, 8] filter bank outputs, bin_re and bin_im
       [F, 8] FFT bins, sel, phase, zi and zq [F, TUNERS] mixer values

Bank::

    out = Bank(tuners=4).run(samples=[(xi0, xq0), ...], markers=[m0, m1, m2, m3],
                             changes=[c0, c1, c2, c3], top_writes=[(n, address, data)],
                             stat_release=None, overflow=None)

``top_writes`` are top register writes made at sample n. Epoch presets and
loads affect the markers after n. A channel enable write (``TOP_ENABLE``, bit
``4p + t``) affects the blocks whose first channel sample has its last input
sample after n. A block that starts disabled is not written, not sent and not
counted as discarded, and its sequence number is used up. ``overflow`` maps a
tag to the sequence numbers of blocks that the run discarded as complete
blocks with the other half unsent (none while ``m_axis_tready`` is high).

.. list-table::
   :header-rows: 1

   * - Result
     - Contents
   * - ``data[tag][sequence]``
     - (header words, payload words) of a complete data block
   * - ``complete[tag][sequence]``
     - index of the input sample that completes the block
   * - ``discarded[tag]``
     - {sequence: sample index at which the block was discarded}
   * - ``partial[tag]``
     - the enabled block still open at the end of the samples, or None
   * - ``enabled[tag][sequence]``
     - the enable that every started block took at its first sample
   * - ``stats[p]``
     - statistics packets of partition p in order, as (header, payload)
   * - ``epoch_count[p][k]``
     - epoch count of the epoch that marker k of partition p starts
   * - ``partitions[p]``
     - the partition result of IF p

``link_write`` and ``link_arm`` give the (cfg_data, cfg_first) words of a
configuration packet.
"""
import math

import numpy as np

TUNERS = 4
COEF_RESET = (-5, -18, -38, -67, -100, -124, -117, -57,
              77, 295, 590, 942, 1310, 1648, 1907, 2047)
HALFBAND = (-4, 0, 18, 0, -70, 0, 312, 512, 312, 0, -70, 0, 18, 0, -4)
THRESHOLD_RESET = 16
SINE_QUARTER = tuple(int(math.floor(511 * math.sin(2 * math.pi * k / 256) + 0.5))
                     for k in range(65))

SYNC = 0xDBBCA55A
TYPE_DATA = 0x01
TYPE_STATS = 0x02
BLOCK_SAMPLES = 2048
BLOCK_WORDS = 256
HEADER_WORDS = 5
DATA_LENGTH = HEADER_WORDS + BLOCK_WORDS

MASK32 = 0xFFFFFFFF
COUNT_MAX = (1 << 24) - 1
POWER_MAX = MASK32
ERROR_MAX = 0xFFFF

REG_COEF = 0x00
REG_TUNER = 0x10
REG_RESTART = 0x30
TOP_PRESET = 0x00
TOP_LOAD = 0x08
TOP_ENABLE = 0x09
ENABLE_RESET = 0xFFFF


# Arithmetic

def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sin8(p):
    p = np.asarray(p, dtype=np.int64) & 255
    table = np.array(SINE_QUARTER, dtype=np.int64)
    k = p & 63
    quadrant = p >> 6
    rising = table[k]
    falling = table[64 - k]
    magnitude = np.where(quadrant & 1, falling, rising)
    return np.where(quadrant >= 2, -magnitude, magnitude)


def cos8(p):
    return sin8((np.asarray(p, dtype=np.int64) + 64) & 255)


def prototype(coef):
    return np.array([coef[min(p, 31 - p)] for p in range(32)], dtype=np.int64)


def twiddle(dr, di, exponent):
    if exponent == 0:
        return dr, di
    if exponent == 1:
        return ((dr + di) * 181) >> 8, ((di - dr) * 181) >> 8
    if exponent == 2:
        return di, -dr
    return ((di - dr) * 181) >> 8, (-(dr + di) * 181) >> 8


def bitreverse3(k):
    return ((k & 1) << 2) | (k & 2) | ((k >> 2) & 1)


def fft8(yr, yi):
    """Eight-point FFT on the last axis, natural order out."""
    vr = np.array(yr, dtype=np.int64)
    vi = np.array(yi, dtype=np.int64)
    for span in (4, 2, 1):
        nr = vr.copy()
        ni = vi.copy()
        for group in range(0, 8, 2 * span):
            for r in range(span):
                k = group + r
                ar, ai = vr[..., k], vi[..., k]
                cr, ci = vr[..., k + span], vi[..., k + span]
                nr[..., k] = (ar + cr) >> 1
                ni[..., k] = (ai + ci) >> 1
                br, bi = twiddle((ar - cr) >> 1, (ai - ci) >> 1, r * 4 // span)
                nr[..., k + span] = sat(br, 12)
                ni[..., k + span] = sat(bi, 12)
        vr, vi = nr, ni
    order = [bitreverse3(k) for k in range(8)]
    xr = np.empty_like(vr)
    xi = np.empty_like(vi)
    xr[..., order] = vr
    xi[..., order] = vi
    return xr, xi


def mix(xr, xi, p):
    """Complex mixer: X times (cos8(p) + j sin8(p)), scaled and saturated."""
    c = cos8(p)
    s = sin8(p)
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    zr = sat((xr * c - xi * s) >> 9, 12)
    zi = sat((xr * s + xi * c) >> 9, 12)
    return zr, zi


def mix_three_products(xr, xi, p):
    """The same mixer with three real products."""
    c = cos8(p)
    s = sin8(p)
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    k1 = c * (xr + xi)
    k2 = xr * (s - c)
    k3 = xi * (c + s)
    return sat((k1 - k3) >> 9, 12), sat((k1 + k2) >> 9, 12)


def halfband(z):
    """Channel samples from frame outputs z[0..F-1] (z[m < 0] = 0) of one tuner."""
    z = np.asarray(z, dtype=np.int64)
    frames = z.shape[0]
    padded = np.concatenate([np.zeros((14,) + z.shape[1:], dtype=np.int64), z])
    count = (frames + 1) // 2
    acc = np.zeros((count,) + z.shape[1:], dtype=np.int64)
    for i, tap in enumerate(HALFBAND):
        if tap:
            acc += tap * padded[14 - i: 14 - i + 2 * count: 2]
    return sat(acc >> 10, 12)


def code(v, thr):
    v = np.asarray(v, dtype=np.int64)
    thr = np.asarray(thr, dtype=np.int64)
    return np.where(v < -thr, 0, np.where(v < 0, 1, np.where(v < thr, 2, 3)))


# Stimulus

def stimulus(params, n):
    """IF samples 0..n-1 of one IF: params has seed, step, amp, noise_shift."""
    if isinstance(params, dict):
        seed, step, amp, shift = (params["seed"], params["step"],
                                  params["amp"], params["noise_shift"])
    else:
        seed, step, amp, shift = params
    if not seed & MASK32:
        raise ValueError("seed must be nonzero")

    # advance the xorshift generator
    state = np.empty(n, dtype=np.int64)
    s = seed & MASK32
    for i in range(n):
        s ^= (s << 13) & MASK32
        s ^= s >> 17
        s ^= (s << 5) & MASK32
        state[i] = s

    # tone from the phase of each sample
    phase = (np.arange(n, dtype=np.uint64) * np.uint64(step & MASK32)) & np.uint64(MASK32)
    p = (phase >> np.uint64(24)).astype(np.int64)
    ti = (amp * cos8(p)) >> 9
    tq = (amp * sin8(p)) >> 9

    # add noise and saturate
    ni = (((state & 0xFF) ^ 0x80) - 0x80) >> shift
    nq = ((((state >> 8) & 0xFF) ^ 0x80) - 0x80) >> shift
    return sat(ti + ni, 8), sat(tq + nq, 8)


# Register writes

def coef_writes(coef):
    return [(REG_COEF + k, value & 0xFFF) for k, value in enumerate(coef)]


def sel_write(tuner, subband):
    return [(REG_TUNER + 4 * tuner, subband & 7)]


def freq_writes(tuner, freq):
    return [(REG_TUNER + 4 * tuner + 1, freq & 0xFFFF),
            (REG_TUNER + 4 * tuner + 2, (freq >> 16) & 0xFFFF)]


def thr_write(tuner, thr):
    return [(REG_TUNER + 4 * tuner + 3, thr & 0x7FF)]


def restart_write(mask):
    return [(REG_RESTART, mask & 0xFFFF)]


class Registers:
    """Shadow and active configuration of one partition."""

    def __init__(self, tuners):
        self.tuners = tuners
        self.coef = list(COEF_RESET)
        self.sel = list(range(tuners))
        self.freq = [0] * tuners
        self.thr = [THRESHOLD_RESET] * tuners
        self.restart = 0

    def copy(self):
        other = Registers(self.tuners)
        other.coef = list(self.coef)
        other.sel = list(self.sel)
        other.freq = list(self.freq)
        other.thr = list(self.thr)
        other.restart = self.restart
        return other

    def write(self, addr, data):
        data &= 0xFFFF
        if REG_COEF <= addr < REG_COEF + 16:
            self.coef[addr - REG_COEF] = signed(data, 12)
            return
        if addr == REG_RESTART:
            self.restart |= data & ((1 << self.tuners) - 1)
            return
        tuner, field = divmod(addr - REG_TUNER, 4)
        if addr < REG_TUNER or tuner >= self.tuners:
            return
        if field == 0:
            self.sel[tuner] = data & 7
        elif field == 1:
            self.freq[tuner] = (self.freq[tuner] & 0xFFFF0000) | data
            self.restart |= 1 << tuner
        elif field == 2:
            self.freq[tuner] = (self.freq[tuner] & 0xFFFF) | (data << 16)
            self.restart |= 1 << tuner
        else:
            self.thr[tuner] = data & 0x7FF


# Partition

class PartitionResult:
    pass


def _release_time(stat_release, number, sample):
    if stat_release is None:
        return sample
    if isinstance(stat_release, (int, np.integer)):
        return sample + int(stat_release)
    if callable(stat_release):
        return stat_release(number, sample)
    if number < len(stat_release):
        return stat_release[number]
    return math.inf


class Partition:

    def __init__(self, tuners=TUNERS):
        self.tuners = tuners

    def run(self, samples, markers, changes=(), stat_release=None):
        tuners = self.tuners
        xi = np.asarray(samples[0], dtype=np.int64)
        xq = np.asarray(samples[1], dtype=np.int64)
        length = len(xi)

        # keep markers whose frame 0 is complete
        markers = [int(m) for m in markers]
        if markers != sorted(set(markers)) or (markers and markers[0] < 0):
            raise ValueError("markers must be increasing sample indices")
        markers = [m for m in markers if m + 8 <= length]
        change_map = {}
        pending = []
        for sample, writes in changes:
            pending.extend(writes)
            if sample is None:
                continue
            if sample not in markers:
                if sample + 8 > length:
                    continue
                raise ValueError("change at %d is not at a marker" % sample)
            change_map.setdefault(sample, []).extend(pending)
            pending = []

        # classify markers and apply configuration
        shadow = Registers(tuners)
        active = Registers(tuners)
        info = []
        last_restart = None
        for index, sample in enumerate(markers):
            if last_restart is None:
                kind = "first"
            elif (sample - last_restart) % 16 == 0:
                kind = "on"
            else:
                kind = "off"
            # a marker whose frame 0 the next marker cuts short leaves no epoch behind
            cut_kind = None
            if index + 1 < len(markers) and markers[index + 1] - sample < 8:
                cut_kind = kind
                kind = "cut"
            if kind != "on":
                last_restart = sample
            restarted = 0
            applied = sample in change_map
            if applied:
                for addr, data in change_map[sample]:
                    shadow.write(addr, data)
                active = shadow.copy()
                restarted = shadow.restart
                shadow.restart = 0
                active.restart = 0
            info.append({"sample": sample, "kind": kind, "cut_kind": cut_kind, "apply": applied,
                         "restarted": restarted, "config": active,
                         "overrun": False, "snapshot": None})

        # pad the input with the zeros before reset
        pad = 24
        pxi = np.concatenate([np.zeros(pad, dtype=np.int64), xi])
        pxq = np.concatenate([np.zeros(pad, dtype=np.int64), xq])

        parts = []
        restarts = [k for k, entry in enumerate(info) if entry["kind"] != "on"]
        for number, first in enumerate(restarts):
            last = restarts[number + 1] if number + 1 < len(restarts) else len(info)
            end = info[last]["sample"] if last < len(info) else length
            parts.append(self._segment(pxi, pxq, pad, info, first, last, end))

        result = PartitionResult()
        result.tuners = tuners
        result.length = length
        result.markers = info
        names = ("n_last", "ci", "cq", "code", "data", "epoch", "restart", "apply",
                 "marker_of", "offset")
        for name in names:
            pieces = [part[name] for part in parts]
            if pieces:
                setattr(result, name, np.concatenate(pieces))
            else:
                width = (0, tuners) if name in ("ci", "cq", "code") else (0,)
                setattr(result, name, np.zeros(width, dtype=np.int64))
        frames = {}
        for name in ("start", "yi", "yq", "bin_re", "bin_im", "sel", "phase", "zi", "zq"):
            pieces = [part["frames"][name] for part in parts]
            frames[name] = np.concatenate(pieces) if pieces else np.zeros(0, dtype=np.int64)
        result.frames = frames
        self._statistics(result, stat_release)
        return result

    def _segment(self, pxi, pxq, pad, info, first, last, end):
        tuners = self.tuners
        origin = info[first]["sample"]
        frames = (end - origin) // 8
        frame_marker = np.full(frames, first, dtype=np.int64)
        for k in range(first + 1, last):
            frame_marker[(info[k]["sample"] - origin) // 8:] = k

        # filter bank
        m = np.arange(frames, dtype=np.int64)
        b = np.arange(8, dtype=np.int64)
        t = np.arange(4, dtype=np.int64)
        index = origin + pad + 8 * m[:, None, None] + b[None, :, None] - 8 * t[None, None, :]
        regions = sorted(set(frame_marker.tolist()))
        taps = np.zeros((len(info), 8, 4), dtype=np.int64)
        for k in regions:
            h = prototype(info[k]["config"].coef)
            taps[k] = h[8 * t[None, :] + 7 - b[:, None]]
        frame_taps = taps[frame_marker]
        yi = sat((frame_taps * pxi[index]).sum(axis=2) >> 9, 12)
        yq = sat((frame_taps * pxq[index]).sum(axis=2) >> 9, 12)

        # fft
        xr, xim = fft8(yi, yq)

        # nco phases
        phase = np.zeros((frames, tuners), dtype=np.int64)
        sel = np.zeros((frames, tuners), dtype=np.int64)
        current = [0] * tuners
        previous_freq = [0] * tuners
        previous_start = 0
        for k in range(first, last):
            start = (info[k]["sample"] - origin) // 8
            stop = (info[k + 1]["sample"] - origin) // 8 if k + 1 < last else frames
            stop = min(stop, frames)
            config = info[k]["config"]
            for tuner in range(tuners):
                if k == first or info[k]["restarted"] >> tuner & 1:
                    current[tuner] = 0
                else:
                    current[tuner] = (current[tuner]
                                      + (start - previous_start) * previous_freq[tuner]) & MASK32
                span = np.arange(stop - start, dtype=np.int64)
                phase[start:stop, tuner] = (current[tuner] + span * config.freq[tuner]) & MASK32
                sel[start:stop, tuner] = config.sel[tuner]
                previous_freq[tuner] = config.freq[tuner]
            previous_start = start

        # mixer and halfband
        rows = m[:, None]
        zi, zq = mix(xr[rows, sel], xim[rows, sel], phase >> 24)
        ci = halfband(zi)
        cq = halfband(zq)
        count = ci.shape[0]

        # requantizer
        sample_marker = frame_marker[2 * np.arange(count)]
        thr = np.array([info[k]["config"].thr for k in range(len(info))],
                       dtype=np.int64).reshape(len(info), tuners)
        thr_j = thr[sample_marker]
        codes = (code(ci, thr_j) << 2) | code(cq, thr_j)
        data = np.zeros(count, dtype=np.int64)
        for tuner in range(tuners):
            data |= codes[:, tuner] << (4 * tuner)

        # flags and epoch offsets
        j = np.arange(count, dtype=np.int64)
        epoch = np.zeros(count, dtype=bool)
        apply = np.zeros(count, dtype=bool)
        offset = np.zeros(count, dtype=np.int64)
        for k in range(first, last):
            j0 = (info[k]["sample"] - origin) // 16
            if j0 < count:
                epoch[j0] = True
                apply[j0] = info[k]["apply"]
                offset[j0:] = j[j0:] - j0
        restart = np.zeros(count, dtype=bool)
        if count:
            restart[0] = True
        return {"n_last": origin + 16 * j + 7, "ci": ci, "cq": cq, "code": codes,
                "data": data, "epoch": epoch, "restart": restart, "apply": apply,
                "marker_of": sample_marker, "offset": offset,
                "frames": {"start": origin + 8 * m, "yi": yi, "yq": yq, "bin_re": xr,
                           "bin_im": xim, "sel": sel, "phase": phase, "zi": zi, "zq": zq}}

    def _statistics(self, result, stat_release):
        tuners = self.tuners
        info = result.markers
        bounds = np.searchsorted(result.marker_of, np.arange(len(info) + 1))
        phase_errors = 0
        overruns = 0
        locked_until = None
        result.snapshots = []
        for k, entry in enumerate(info):
            sample = entry["sample"]
            if locked_until is not None and locked_until <= sample:
                locked_until = None
            if entry["kind"] == "off" or entry["cut_kind"] == "off":
                phase_errors = min(phase_errors + 1, ERROR_MAX)
                continue
            if entry["kind"] in ("first", "cut"):
                continue
            if locked_until is not None:
                entry["overrun"] = True
                overruns = min(overruns + 1, ERROR_MAX)
                continue

            # snapshot of the epoch that ends here
            lo, hi = bounds[k - 1], bounds[k]
            words = [(phase_errors << 16) | overruns, min(int(hi - lo), MASK32)]
            for tuner in range(tuners):
                ci = result.ci[lo:hi, tuner]
                cq = result.cq[lo:hi, tuner]
                codes = result.code[lo:hi, tuner]
                icount = np.bincount(codes >> 2, minlength=4)
                qcount = np.bincount(codes & 3, minlength=4)
                words += [min(int(v), COUNT_MAX) for v in icount]
                words += [min(int(v), COUNT_MAX) for v in qcount]
                power = int(((ci * ci + cq * cq) >> 4).sum())
                words.append(min(power, POWER_MAX))
            number = len(result.snapshots)
            release = _release_time(stat_release, number, sample)
            locked_until = release
            entry["snapshot"] = number
            result.snapshots.append({"marker": k, "sample": sample, "release": release,
                                     "words": words})
        result.phase_errors = phase_errors
        result.overruns = overruns


# Bank

class BankResult:
    pass


def data_header(tag, sequence, epoch_count, offset):
    return [SYNC, (TYPE_DATA << 24) | (tag << 16) | DATA_LENGTH,
            sequence & MASK32, epoch_count & MASK32, offset & MASK32]


def stats_header(partition, sequence, epoch_count, tuners):
    return [SYNC, (TYPE_STATS << 24) | (partition << 16) | (7 + 10 * tuners),
            sequence & MASK32, epoch_count & MASK32, 0]


def pack_block(codes):
    codes = np.asarray(codes, dtype=np.int64).reshape(BLOCK_WORDS, 8)
    words = np.zeros(BLOCK_WORDS, dtype=np.int64)
    for s in range(8):
        words |= codes[:, s] << (4 * s)
    return [int(w) for w in words]


class Bank:

    def __init__(self, tuners=TUNERS, partitions=4):
        self.tuners = tuners
        self.partitions = partitions

    def run(self, samples, markers, changes=None, top_writes=(), stat_release=None,
            overflow=None):
        tuners = self.tuners
        if changes is None:
            changes = [[] for _ in range(self.partitions)]
        if stat_release is None or isinstance(stat_release, (int, np.integer)) \
                or callable(stat_release):
            stat_release = [stat_release] * self.partitions
        overflow = overflow or {}
        out = BankResult()
        out.partitions = []
        out.epoch_count = []
        out.data = {}
        out.complete = {}
        out.discarded = {}
        out.partial = {}
        out.enabled = {}
        out.stats = []
        writes = sorted(top_writes, key=lambda item: item[0])
        for p in range(self.partitions):
            result = Partition(tuners).run(samples[p], markers[p], changes[p], stat_release[p])
            out.partitions.append(result)
            counts = self._epoch_counts(p, result, writes)
            out.epoch_count.append(counts)
            enables = [(when, data & ENABLE_RESET) for when, addr, data in writes
                       if addr == TOP_ENABLE]
            self._pack(p, result, counts, out, overflow, enables)

            # statistics packets
            packets = []
            for number, snap in enumerate(result.snapshots):
                discards = []
                for t in range(tuners):
                    times = out.discarded[8 * p + t].values()
                    discards.append(min(sum(1 for when in times if when < snap["sample"]),
                                        0xFFFF))
                header = stats_header(p, number, counts[snap["marker"] - 1], tuners)
                packets.append((header, list(snap["words"]) + discards))
            out.stats.append(packets)
        return out

    def _epoch_counts(self, p, result, writes):
        preset = [0] * 4
        load = 0
        position = 0
        counts = []
        for k, entry in enumerate(result.markers):
            while position < len(writes) and writes[position][0] < entry["sample"]:
                _, addr, data = writes[position]
                data &= 0xFFFF
                if TOP_PRESET <= addr < TOP_PRESET + 8:
                    which, half = divmod(addr - TOP_PRESET, 2)
                    if half:
                        preset[which] = (preset[which] & 0xFFFF) | (data << 16)
                    else:
                        preset[which] = (preset[which] & 0xFFFF0000) | data
                elif addr == TOP_LOAD:
                    load = data & 0xF
                position += 1
            if entry["kind"] == "cut":
                counts.append(counts[-1] if counts else 0)
            elif load >> p & 1:
                counts.append(preset[p])
                load &= ~(1 << p)
            elif not any(other["kind"] != "cut" for other in result.markers[:k]):
                counts.append(0)
            else:
                counts.append((counts[-1] + 1) & MASK32)
        return counts

    def _pack(self, p, result, counts, out, overflow, enables=()):
        tuners = self.tuners
        tags = [8 * p + t for t in range(tuners)]
        for tag in tags:
            out.data[tag] = {}
            out.complete[tag] = {}
            out.discarded[tag] = {}
            out.partial[tag] = None
            out.enabled[tag] = {}

        # enable register as seen by a block whose first sample ends at n_last
        def enable_mask(n_last):
            mask = ENABLE_RESET
            for when, data in enables:
                if when < n_last:
                    mask = data
            return mask

        def take_enables(first, sequence):
            mask = enable_mask(int(result.n_last[first]))
            for t, tag in enumerate(tags):
                # Bit 4p + t; a tuner from 4 on has no bit and is always enabled
                out.enabled[tag][sequence] = t >= 4 or bool(mask >> (4 * p + t) & 1)

        starts = np.flatnonzero(result.restart).tolist() + [len(result.restart)]
        sequence = 0
        for number in range(len(starts) - 1):
            lo, hi = starts[number], starts[number + 1]
            full = (hi - lo) // BLOCK_SAMPLES

            # complete blocks
            for block in range(full):
                first = lo + block * BLOCK_SAMPLES
                take_enables(first, sequence)
                marker = int(result.marker_of[first])
                done = int(result.n_last[first + BLOCK_SAMPLES - 1])
                for t, tag in enumerate(tags):
                    if not out.enabled[tag][sequence]:
                        continue
                    if sequence in overflow.get(tag, ()):
                        out.discarded[tag][sequence] = done
                        continue
                    header = data_header(tag, sequence, counts[marker],
                                         int(result.offset[first]))
                    payload = pack_block(result.code[first:first + BLOCK_SAMPLES, t])
                    out.data[tag][sequence] = (header, payload)
                    out.complete[tag][sequence] = done
                sequence += 1

            # partly filled block
            if (hi - lo) % BLOCK_SAMPLES == 0:
                continue
            first = lo + full * BLOCK_SAMPLES
            take_enables(first, sequence)
            if hi < len(result.restart):
                restart_sample = result.markers[int(result.marker_of[hi])]["sample"]
                for tag in tags:
                    if out.enabled[tag][sequence]:
                        out.discarded[tag][sequence] = restart_sample
            else:
                marker = int(result.marker_of[first])
                for t, tag in enumerate(tags):
                    if not out.enabled[tag][sequence]:
                        continue
                    out.partial[tag] = {
                        "sequence": sequence, "epoch_count": counts[marker],
                        "offset": int(result.offset[first]),
                        "codes": result.code[first:hi, t].copy()}
            sequence += 1


# Configuration link packets

def link_write(target, addr, data):
    """Words of a WRITE packet as (cfg_data, cfg_first)."""
    return [((0x1 << 12) | ((target & 0xF) << 8) | (addr & 0xFF), 1), (data & 0xFFFF, 0)]


def link_arm(target):
    return [((0x2 << 12) | ((target & 0xF) << 8), 1)]
