"""Unit test of if_align, pfb and fft8 against the formulas of the plan."""

import os
import random
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "front" / "unit"
SOURCES = [
    "tests/unit/front_harness.sv",
    "rtl/if/if_align.sv",
    "rtl/if/pfb.sv",
    "rtl/if/pfb_product.sv",
    "rtl/if/pfb_sum.sv",
    "rtl/if/pfb_compressor.sv",
    "rtl/if/fft8.sv",
    "rtl/if/fft_stage.sv",
    "rtl/if/fft_twiddle.sv",
    "rtl/if/fft_scale.sv",
    "rtl/if/fft_saturate.sv",
    "rtl/if/fft_rotate.sv",
    "rtl/common/clock_gate.sv",
    "tb/cells/sg13g2_slgcp_1.v",
]

COEF_RESET = (-5, -18, -38, -67, -100, -124, -117, -57,
              77, 295, 590, 942, 1310, 1648, 1907, 2047)

# Cycles from the input register to each output
ALIGN_DELAY = 1
PFB_DELAY = 7
FFT_DELAY = 19
LATENCY_LIMIT = 26


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Reference formulas

def align(epochs, armed):
    # The counter steps once while the input register still holds its reset value
    # A restart that cuts short the frame of an apply bit carries the bit again
    seen = False
    count = 1
    apply_open = False
    result = []
    for n, marker in enumerate(epochs):
        off_phase = count != 0
        phase = 0 if marker else count
        take = bool(marker and armed[n])
        resend = bool(marker and apply_open)
        result.append({
            "branch": phase % 8,
            "odd": phase >> 3,
            "epoch": int(marker),
            "restart": int(marker and (not seen or off_phase)),
            "apply": int(take or resend),
            "take": int(take),
            "phase_error": int(marker and seen and off_phase),
        })
        seen = seen or bool(marker)
        count = (phase + 1) % 16
        if take or resend:
            apply_open = True
        elif phase % 8 == 7:
            apply_open = False
    return result


def prototype(coef):
    return [coef[min(p, 31 - p)] for p in range(32)]


def polyphase(xi, xq, flags, shadow_at):
    active = list(COEF_RESET)
    yi = []
    yq = []
    for n, flag in enumerate(flags):
        if flag["apply"]:
            active = list(shadow_at(n + 1))
        h = prototype(active)
        b = flag["branch"]
        si = sum(h[8 * t + 7 - b] * (xi[n - 8 * t] if n >= 8 * t else 0) for t in range(4))
        sq = sum(h[8 * t + 7 - b] * (xq[n - 8 * t] if n >= 8 * t else 0) for t in range(4))
        yi.append(sat(si >> 9, 12))
        yq.append(sat(sq >> 9, 12))
    return yi, yq


def twiddle(dr, di, exponent):
    if exponent == 0:
        return dr, di
    if exponent == 1:
        return ((dr + di) * 181) >> 8, ((di - dr) * 181) >> 8
    if exponent == 2:
        return di, -dr
    return ((di - dr) * 181) >> 8, (-(dr + di) * 181) >> 8


def bitreverse3(k):
    return ((k & 1) << 2) | (k & 2) | (k >> 2)


def fft(frame, clipped=None):
    v = list(frame)
    for span in (4, 2, 1):
        for group in range(0, 8, 2 * span):
            for r in range(span):
                k = group + r
                (ar, ai), (cr, ci) = v[k], v[k + span]
                top = ((ar + cr) >> 1, (ai + ci) >> 1)
                dr, di = (ar - cr) >> 1, (ai - ci) >> 1
                br, bi = twiddle(dr, di, r * 4 // span)
                if clipped is not None and (sat(br, 12), sat(bi, 12)) != (br, bi):
                    clipped.append(span)
                v[k] = top
                v[k + span] = (sat(br, 12), sat(bi, 12))
    return [v[bitreverse3(k)] for k in range(8)]


# Stimulus

def extreme_sets(rng):
    sets = [list(COEF_RESET), [-2048] * 16, [2047] * 16]
    while len(sets) < 16:
        sets.append([rng.randint(-2048, 2047) for _ in range(16)])
    return sets


def make_stimulus(rng, cycles, first_marker, off_phase_rate, gap_range):
    """Markers mostly on phase, some off phase or close together; shadow changes away from markers."""
    samples = []
    burst = 0
    for c in range(cycles):
        if burst == 0 and rng.random() < 0.01:
            burst = rng.randint(8, 48)
            level = (rng.choice((-128, 127)), rng.choice((-128, 127)))
            swing = rng.random() < 0.5
        if burst:
            burst -= 1
            sign = -1 if swing and (c // 4) % 2 else 1
            samples.append((min(127, sign * level[0]), min(127, sign * level[1])))
        elif rng.random() < 0.05:
            value = rng.choice((-128, 127))
            samples.append((value, rng.choice((-128, 127, value))))
        else:
            samples.append((rng.randint(-128, 127), rng.randint(-128, 127)))
    epochs = [0] * cycles
    marker = first_marker
    last_restart = marker
    while marker < cycles:
        epochs[marker] = 1
        if rng.random() < off_phase_rate:
            step = rng.choice((rng.randint(1, 40), 8, 24, rng.randint(1, 7)))
        else:
            step = 16 * rng.randint(*gap_range)
        marker += step
    armed = []
    state = 0
    for c in range(cycles):
        if rng.random() < 0.05:
            state ^= 1
        armed.append(state)
    near = [any(epochs[max(0, c - 4):c + 4]) for c in range(cycles)]
    set_index = []
    current = 0
    for c in range(cycles):
        if not near[c] and rng.random() < 0.03:
            current = rng.randrange(16)
        set_index.append(current)
    return samples, epochs, armed, set_index


def write_stimulus(path, samples, epochs, armed, set_index, direct):
    with open(path, "w") as handle:
        for (i, q), e, a, s, (re, im) in zip(samples, epochs, armed, set_index, direct):
            word = ((re & 0xFFF) << 36) | ((im & 0xFFF) << 24)
            word |= ((i & 0xFF) << 16) | ((q & 0xFF) << 8) | (e << 7) | (a << 6) | s
            handle.write(f"{word:012x}\n")
        handle.write("000000000000\n")


def write_sets(path, sets):
    with open(path, "w") as handle:
        for coef in sets:
            word = 0
            for k, value in enumerate(coef):
                word |= (value & 0xFFF) << (12 * k)
            handle.write(f"{word:048x}\n")


# Harness

@pytest.fixture(scope="module")
def harness():
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    print("building the harness with Verilator", flush=True)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--top-module", "front_harness", "-Mdir", str(BUILD / "obj")]
    command += [str(ROOT / s) for s in SOURCES]
    subprocess.run(command, check=True, cwd=ROOT, capture_output=True)
    return BUILD / "obj" / "Vfront_harness"


def run_case(harness, name, seed, cycles, first_marker, off_phase_rate, gap_range,
             direct=False):
    rng = random.Random(seed)
    sets = extreme_sets(rng)
    samples, epochs, armed, set_index = make_stimulus(
        rng, cycles, first_marker, off_phase_rate, gap_range)
    corners = (-2048, -2047, 2047, 2046, 0)
    direct_data = [(rng.choice(corners), rng.choice(corners)) if rng.random() < 0.6 else
                   (rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(cycles + 16)]
    stimulus_path = BUILD / f"{name}.hex"
    sets_path = BUILD / f"{name}_sets.hex"
    write_stimulus(stimulus_path, samples, epochs, armed, set_index, direct_data)
    write_sets(sets_path, sets)
    command = [str(harness), f"+stimulus={stimulus_path}", f"+sets={sets_path}",
               f"+cycles={cycles}"]
    if direct:
        command.append("+direct")
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    lines = [line.split() for line in result.stdout.splitlines() if not line.startswith("-")]
    assert lines[-1] == ["DONE"], "harness did not finish"
    rows = [[int(field) for field in line] for line in lines[:-1]]
    assert len(rows) == cycles

    # Expected outputs
    xi = [s[0] for s in samples]
    xq = [s[1] for s in samples]
    flags = align(epochs, armed)
    yi, yq = polyphase(xi, xq, flags, lambda c: sets[set_index[min(c, cycles - 1)]])
    applies = sum(f["apply"] for f in flags)
    clipped = []
    expected_bins = {}
    frames = 0
    cut = 0
    for n in range(7, cycles):
        if flags[n]["branch"] == 7 and all(flags[n - 7 + k]["branch"] == k for k in range(8)):
            frames += 1
            first = flags[n - 7]
            if direct:
                frame = [direct_data[n + PFB_DELAY - 7 + k] for k in range(8)]
            else:
                frame = [(yi[n - 7 + k], yq[n - 7 + k]) for k in range(8)]
            bins = fft(frame, clipped)
            for j, (re, im) in enumerate(bins):
                expected_bins[n + FFT_DELAY + j] = (
                    j, re, im, first["odd"], first["epoch"], first["restart"], first["apply"])
        if flags[n]["branch"] == 0 and flags[n - 1]["branch"] != 7:
            cut += 1

    errors = []
    for row in rows:
        c = row[0]
        take, phase_error = row[1:3]
        if (take, phase_error) != (flags[c]["take"], flags[c]["phase_error"]):
            errors.append(f"cycle {c}: take/phase_error {take, phase_error}")
        n = c - ALIGN_DELAY
        if n >= 0:
            f = flags[n]
            want = [xi[n] & 0xFF, xq[n] & 0xFF, f["branch"], f["odd"], f["epoch"],
                    f["restart"], f["apply"]]
            if row[3:10] != want:
                errors.append(f"cycle {c}: align {row[3:10]} != {want}")
        n = c - PFB_DELAY
        if n >= 0:
            f = flags[n]
            want = [yi[n] & 0xFFF, yq[n] & 0xFFF, f["branch"], f["odd"], f["epoch"],
                    f["restart"], f["apply"]]
            if row[10:17] != want:
                errors.append(f"cycle {c}: pfb {row[10:17]} != {want}")
        valid = row[17]
        if c in expected_bins:
            j, re, im, odd, epoch, restart, apply = expected_bins[c]
            want = [1, j, re & 0xFFF, im & 0xFFF, odd, epoch, restart, apply]
            if row[17:25] != want:
                errors.append(f"cycle {c}: fft {row[17:25]} != {want}")
        elif valid and c - FFT_DELAY - 7 >= 7:
            errors.append(f"cycle {c}: fft output outside a whole frame")
    pfb_saturated = sum(1 for v in yi + yq if v in (-2048, 2047))
    print(f"{name}: {cycles} cycles, {sum(epochs)} markers, "
          f"{sum(f['phase_error'] for f in flags)} phase errors, {frames} frames, "
          f"{cut} cut frames, {applies} applies, {pfb_saturated} saturated filter outputs, "
          f"{len(clipped)} saturated twiddles (span 4: {clipped.count(4)}, span 2: {clipped.count(2)}), "
          f"{len(errors)} mismatches", flush=True)
    assert not errors, "\n".join(errors[:20])
    return frames


def test_latency_budget():
    # Bin 7 of a frame leaves FFT_DELAY + 7 cycles after the frame's last sample is registered
    assert FFT_DELAY + 7 <= LATENCY_LIMIT


@pytest.mark.parametrize("first_phase", range(16))
def test_first_marker(harness, first_phase):
    run_case(harness, f"first_marker_{first_phase}", 100 + first_phase, 700,
             160 + first_phase, 0.0, (3, 8))


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_markers(harness, seed):
    frames = run_case(harness, f"random_{seed}", seed, 12000, 37 + seed, 0.35, (1, 12))
    assert frames > 1000


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_fft_corners(harness, seed):
    frames = run_case(harness, f"fft_corners_{seed}", seed, 10000, 21, 0.35, (1, 12), direct=True)
    assert frames > 500
