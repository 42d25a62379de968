"""Reference model checks"""

import math
import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dbbc_model as dm  # noqa: E402


RESET_COEF = (-5, -18, -38, -67, -100, -124, -117, -57,
              77, 295, 590, 942, 1310, 1648, 1907, 2047)


def say(text):
    print(text, flush=True)


def random_if(seed, n):
    rng = np.random.default_rng(seed)
    return rng.integers(-128, 128, n), rng.integers(-128, 128, n)


# Pfb by polyphase convolution

def pfb_by_convolution(x, origin, frames, coef_of_frame):
    """Branch outputs of frames from origin, each tap phase convolved on its own."""
    out = np.zeros((frames, 8), dtype=np.int64)
    padded = np.concatenate([np.zeros(32, dtype=np.int64), np.asarray(x, dtype=np.int64)])
    sets = {}
    for m in range(frames):
        key = tuple(coef_of_frame(m))
        if key not in sets:
            h = [key[min(p, 31 - p)] for p in range(32)]
            sets[key] = []
            for b in range(8):
                masked = [h[p] if p % 8 == 7 - b else 0 for p in range(32)]
                sets[key].append(np.convolve(padded, masked))
        end = origin + 8 * m + 7 + 32
        for b in range(8):
            out[m, b] = sets[key][b][end]
    return np.clip(out >> 9, -2048, 2047)


def test_sine_table():
    say("sine table against 511 sin(2 pi k / 256)")
    assert dm.SINE_QUARTER[0] == 0
    assert dm.SINE_QUARTER[64] == 511
    for k in range(65):
        exact = 511 * math.sin(2 * math.pi * k / 256)
        assert dm.SINE_QUARTER[k] == math.floor(exact + 0.5)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    p = np.arange(256)
    assert np.all(np.abs(dm.sin8(p) - 511 * np.sin(2 * np.pi * p / 256)) <= 0.5)
    assert np.all(np.abs(dm.cos8(p) - 511 * np.cos(2 * np.pi * p / 256)) <= 0.5)
    say("  65 entries and 256 phases match")


def test_stimulus_scalar():
    say("stimulus against a scalar implementation")
    params = {"seed": 0xC0FFEE01, "step": 0x0137F00D, "amp": 127, "noise_shift": 2}
    n = 3000
    xi, xq = dm.stimulus(params, n)
    s = params["seed"]
    phase = 0
    for i in range(n):
        s ^= (s << 13) % 2 ** 32
        s ^= s >> 17
        s ^= (s << 5) % 2 ** 32
        p = phase >> 24
        c = math.floor(511 * math.cos(2 * math.pi * p / 256) + 0.5)
        si = math.floor(511 * math.sin(2 * math.pi * p / 256) + 0.5)
        ti = (params["amp"] * c) // 512
        tq = (params["amp"] * si) // 512
        ni = ((s & 0xFF) - 256 if s & 0x80 else s & 0xFF) >> params["noise_shift"]
        b = (s >> 8) & 0xFF
        nq = (b - 256 if b & 0x80 else b) >> params["noise_shift"]
        assert xi[i] == max(-128, min(127, ti + ni)), i
        assert xq[i] == max(-128, min(127, tq + nq)), i
        phase = (phase + params["step"]) % 2 ** 32
    say("  %d samples match" % n)


def test_fft_against_numpy():
    say("fft8 against numpy.fft.fft / 8")
    rng = np.random.default_rng(3)
    yr = rng.integers(-1024, 1024, (20000, 8))
    yi = rng.integers(-1024, 1024, (20000, 8))
    xr, xi = dm.fft8(yr, yi)
    reference = np.fft.fft(yr + 1j * yi, axis=1) / 8
    error = max(np.abs(xr - reference.real).max(), np.abs(xi - reference.imag).max())
    say("  largest error %.3f LSB over 20000 frames" % error)
    assert error < 2.5

    # full scale stays in range
    edge_r, edge_i = dm.fft8(np.full((1, 8), -2048), np.full((1, 8), 2047))
    assert edge_r.min() >= -2048 and edge_r.max() <= 2047
    assert edge_i.min() >= -2048 and edge_i.max() <= 2047


def test_tone_lands_in_its_subband():
    say("tone at each subband centre")
    for k in range(8):
        params = {"seed": 7 + k, "step": (k << 29) & dm.MASK32, "amp": 120, "noise_shift": 7}
        xi, xq = dm.stimulus(params, 4096)
        result = dm.Partition().run((xi, xq), [64])
        power = (result.frames["bin_re"][8:] ** 2 + result.frames["bin_im"][8:] ** 2).sum(axis=0)
        assert int(np.argmax(power)) == k, (k, power)
    say("  8 subbands found at their bins")


def test_pfb_against_convolution():
    say("filter bank against a polyphase convolution, with a coefficient change")
    xi, xq = random_if(5, 6000)
    new_coef = [(-1) ** k * (37 * k + 11) for k in range(16)]
    new_coef[15] = -2048
    markers = [40, 40 + 16 * 100, 40 + 16 * 200 + 3]
    changes = [(markers[1], dm.coef_writes(new_coef))]
    result = dm.Partition().run((xi, xq), markers, changes)
    starts = result.frames["start"]

    # frames of the first restart use the reset set up to the change
    first = starts < markers[2]
    frames = int(first.sum())
    change_frame = (markers[1] - markers[0]) // 8

    def coef_of_frame(m):
        return new_coef if m >= change_frame else RESET_COEF

    for name, x in (("yi", xi), ("yq", xq)):
        expected = pfb_by_convolution(x, markers[0], frames, coef_of_frame)
        assert np.array_equal(result.frames[name][first], expected), name
        expected = pfb_by_convolution(x, markers[2], int((~first).sum()), lambda m: new_coef)
        assert np.array_equal(result.frames[name][~first], expected), name
    say("  %d frames match" % len(starts))


def test_flipped_coefficient_is_detected():
    say("flipped coefficient must fail the comparison")
    xi, xq = random_if(9, 2000)
    result = dm.Partition().run((xi, xq), [48])
    frames = len(result.frames["start"])
    good = pfb_by_convolution(xi, 48, frames, lambda m: RESET_COEF)
    assert np.array_equal(result.frames["yi"], good)
    flipped = list(RESET_COEF)
    flipped[11] = -flipped[11]
    wrong = pfb_by_convolution(xi, 48, frames, lambda m: flipped)
    differing = int((result.frames["yi"] != wrong).sum())
    say("  %d of %d branch outputs differ" % (differing, wrong.size))
    assert differing > 0

    # the flipped set written as a change changes the channel output
    changed = dm.Partition().run((xi, xq), [48], [(48, dm.coef_writes(flipped))])
    assert not np.array_equal(result.ci, changed.ci)


def test_halfband():
    say("halfband coefficients and DC gain")
    assert sum(dm.HALFBAND) == 1024
    assert list(dm.HALFBAND) == list(reversed(dm.HALFBAND))
    c = dm.halfband(np.full(40, 300))
    assert np.all(c[7:] == 300)
    impulse = np.zeros(32, dtype=np.int64)
    impulse[0] = 1024
    assert list(dm.halfband(impulse)[:8]) == list(dm.HALFBAND[0::2])
    say("  sum 1024, DC gain 1, impulse response even taps")


def test_mixer_three_products():
    say("mixer with three products against four")
    rng = np.random.default_rng(11)
    xr = rng.integers(-2048, 2048, 50000)
    xi = rng.integers(-2048, 2048, 50000)
    p = rng.integers(0, 256, 50000)
    xr[:4] = [-2048, -2048, 2047, 2047]
    xi[:4] = [-2048, 2047, -2048, 2047]
    four = dm.mix(xr, xi, p)
    three = dm.mix_three_products(xr, xi, p)
    assert np.array_equal(four[0], three[0]) and np.array_equal(four[1], three[1])
    c = dm.cos8(p)
    s = dm.sin8(p)
    assert np.array_equal(four[0], np.clip(np.floor((xr * c - xi * s) / 512), -2048, 2047))
    say("  50000 products match")


def test_requantizer_boundaries():
    say("requantizer code boundaries")
    for thr in (0, 1, 16, 100, 2047):
        values = [-2048, -thr - 1, -thr, -1, 0, thr - 1, thr, 2047]
        codes = list(dm.code(values, thr))
        expected = []
        for v in values:
            if v < -thr:
                expected.append(0)
            elif v < 0:
                expected.append(1)
            elif v < thr:
                expected.append(2)
            else:
                expected.append(3)
        assert codes == expected, thr
        assert codes[2] == (1 if thr > 0 else 3) and codes[6] == 3
    say("  5 thresholds checked")


def test_markers_and_phase_errors():
    say("marker classes, phase errors and overruns")
    xi, xq = random_if(13, 40000)
    markers = [37, 37 + 1024, 37 + 2048 + 8, 37 + 2048 + 8 + 1024, 37 + 2048 + 8 + 2048 + 3,
               37 + 2048 + 8 + 2048 + 3 + 1040]
    result = dm.Partition().run((xi, xq), markers, stat_release=2100)
    kinds = [m["kind"] for m in result.markers]
    assert kinds == ["first", "on", "off", "on", "off", "on"]
    assert result.phase_errors == 2
    assert result.overruns == 1
    assert [m["overrun"] for m in result.markers] == [False, False, False, True, False, False]
    assert [s["marker"] for s in result.snapshots] == [1, 5]
    words = result.snapshots[1]["words"]
    assert words[0] == (2 << 16) | 1
    assert words[1] == 1040 // 16

    # off-phase frames realign and a restart clears the tuner history
    restart_rows = np.flatnonzero(result.restart)
    assert list(result.n_last[restart_rows]) == [markers[0] + 7, markers[2] + 7, markers[4] + 7]
    assert result.epoch.sum() == 6
    say("  kinds %s, %d phase errors, %d overrun" % (kinds, result.phase_errors, result.overruns))


def test_statistics_counts():
    say("statistics against direct counts")
    params = {"seed": 99, "step": 0x00800000, "amp": 90, "noise_shift": 3}
    xi, xq = dm.stimulus(params, 20000)
    markers = [64, 64 + 4096, 64 + 8192]
    changes = [(markers[1], dm.thr_write(0, 200) + dm.thr_write(3, 0))]
    result = dm.Partition().run((xi, xq), markers, changes)
    lo, hi = 4096 // 16, 8192 // 16
    words = result.snapshots[1]["words"]
    assert words[1] == hi - lo
    for t in range(4):
        thr = {0: 200, 3: 0}.get(t, 16)
        ci = result.ci[lo:hi, t]
        cq = result.cq[lo:hi, t]
        icodes = [int(((ci < -thr) if c == 0 else (ci >= -thr) & (ci < 0) if c == 1
                       else (ci >= 0) & (ci < thr) if c == 2 else ci >= thr).sum()) for c in range(4)]
        qcodes = [int(((cq < -thr) if c == 0 else (cq >= -thr) & (cq < 0) if c == 1
                       else (cq >= 0) & (cq < thr) if c == 2 else cq >= thr).sum()) for c in range(4)]
        assert words[2 + 9 * t: 6 + 9 * t] == icodes, t
        assert words[6 + 9 * t: 10 + 9 * t] == qcodes, t
        assert words[10 + 9 * t] == sum((int(a) ** 2 + int(b) ** 2) // 16 for a, b in zip(ci, cq))
    say("  epoch of %d samples matches" % (hi - lo))


def test_nco_phase_rules():
    say("NCO phase through markers and changes")
    xi, xq = random_if(17, 12000)
    markers = [48, 48 + 1024, 48 + 2048, 48 + 4096 + 5]
    changes = [(markers[0], dm.freq_writes(0, 0x01000000) + dm.freq_writes(1, 0x00300000)),
               (markers[2], dm.freq_writes(1, 0x02000000) + dm.restart_write(0b0100)
                + dm.sel_write(3, 6))]
    result = dm.Partition().run((xi, xq), markers, changes)
    phase = result.frames["phase"]
    sel = result.frames["sel"]
    frame = np.arange(len(phase))
    change = 2048 // 8
    assert np.all(phase[:change, 0] == (frame[:change] * 0x01000000) % 2 ** 32)
    assert np.all(phase[change:512, 0] == (frame[change:512] * 0x01000000) % 2 ** 32)
    assert np.all(phase[change:512, 1] == ((frame[change:512] - change) * 0x02000000) % 2 ** 32)
    assert np.all(phase[:512, 2] == 0)
    assert np.all(sel[:change, 3] == 3) and np.all(sel[change:, 3] == 6)
    assert np.all(phase[512:520, 0] == (np.arange(8) * 0x01000000))
    assert [m["restarted"] for m in result.markers] == [0b0011, 0, 0b0110, 0]
    say("  phases continue, restart and follow the selection")


def test_shadow_writes_join_next_change():
    say("unarmed writes join the next change, restart bits accumulate")
    xi, xq = random_if(21, 8000)
    markers = [48, 48 + 1024, 48 + 2048]
    changes = [(None, dm.freq_writes(2, 0x00100000) + dm.thr_write(1, 300)),
               (markers[1], dm.restart_write(0b0001)),
               (markers[2], dm.restart_write(0))]
    result = dm.Partition().run((xi, xq), markers, changes)
    entries = result.markers
    assert [m["restarted"] for m in entries] == [0, 0b0101, 0]
    assert entries[1]["config"].freq[2] == 0x00100000
    assert entries[1]["config"].thr[1] == 300
    assert entries[0]["config"].thr[1] == 16
    say("  restart masks %s" % [m["restarted"] for m in entries])


def test_other_tuner_counts():
    say("partition and bank with 3 and 5 tuners")
    samples = [dm.stimulus({"seed": 5 + p, "step": 0x04000000, "amp": 50, "noise_shift": 5},
                           40000) for p in range(4)]
    markers = [[64 + 16384 * e for e in range(3)] for _ in range(4)]
    for tuners in (3, 5):
        out = dm.Bank(tuners=tuners).run(samples, markers)
        header, payload = out.stats[0][0]
        assert header[1] & 0xFFFF == 7 + 10 * tuners
        assert len(header) + len(payload) == 7 + 10 * tuners
        assert sorted(out.data) == sorted(8 * p + t for p in range(4) for t in range(tuners))
        assert out.partitions[0].code.shape[1] == tuners
    say("  statistics lengths 37 and 57")


def test_bank_blocks_and_packets():
    say("bank blocks, discards and statistics packets")
    n = 70000
    samples = [dm.stimulus({"seed": 1 + p, "step": 0x02000000 * (p + 1), "amp": 80,
                            "noise_shift": 4}, n) for p in range(4)]
    markers = [[64 + 8192 * e for e in range(8)] for _ in range(4)]
    markers[2][3] += 8
    markers[2] = markers[2][:4] + [markers[2][3] + 8192 * e for e in range(1, 4)]
    writes = [(1000, 0x02, 0x5678), (1000, 0x03, 0x1234), (1000, 0x08, 0x2)]
    out = dm.Bank().run(samples, markers, top_writes=writes)
    assert out.epoch_count[0] == list(range(8))
    assert out.epoch_count[1][:4] == [0, 0x12345678, 0x12345679, 0x1234567A]
    result = out.partitions[0]
    for sequence, (header, payload) in out.data[1].items():
        assert header[0] == dm.SYNC
        assert header[1] == (1 << 24) | (1 << 16) | 261
        assert header[2] == sequence
        first = sequence * 2048
        assert header[3] == result.marker_of[first]
        assert header[4] == first - (result.marker_of[first]) * 512
        assert len(payload) == 256
        assert payload[5] & 0xF == result.code[first + 40, 1]
        assert (payload[255] >> 28) == result.code[first + 2047, 1]

    # restart in partition 2 drops the partly filled block
    assert list(out.discarded[16]) == [0]
    assert sorted(out.data[16]) == [1]
    assert out.data[16][1][0][3] == 3 and out.data[16][1][0][4] == 0
    assert out.partial[16]["sequence"] == 2
    header, payload = out.stats[2][-1]
    assert header[1] == (2 << 24) | (2 << 16) | 47
    assert len(header) + len(payload) == 47
    assert payload[-4:] == [1, 1, 1, 1]
    assert payload[0] == 1 << 16
    assert [h[2] for h, _ in out.stats[2]] == list(range(len(out.stats[2])))
    say("  %d data blocks, %d statistics packets" % (
        sum(len(blocks) for blocks in out.data.values()),
        sum(len(packets) for packets in out.stats)))


def test_runtime_four_ifs():
    say("bank run time, 4 IFs of 120000 samples")
    start = time.time()
    samples = [dm.stimulus({"seed": 0x1000 + p, "step": 0x0123457 * (p + 3), "amp": 100,
                            "noise_shift": 3}, 120000) for p in range(4)]
    markers = [[100 + 16384 * e for e in range(7)] for _ in range(4)]
    out = dm.Bank().run(samples, markers)
    elapsed = time.time() - start
    say("  %.2f s for %d blocks" % (elapsed, sum(len(b) for b in out.data.values())))
    assert elapsed < 30


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v", "-s"]))
