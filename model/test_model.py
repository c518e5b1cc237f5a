#!/usr/bin/env python3
# Reference model self-test

import filecmp
import math
import os
import re
import sys
import tempfile
import time
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import make_cases
import xsp_model as model
from xsp_model import bitrev9, rne, sat

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    key = "passed" if condition else "failed"
    RESULTS[key] += 1
    suffix = f" ({detail})" if detail else ""
    print(f"  {'pass' if condition else 'FAIL'}: {name}{suffix}")


def scratch_folder(name):
    # The build link may point nowhere on a fresh machine, so fall back to /tmp
    folder = os.path.join(ROOT, "build", "model", name)
    try:
        os.makedirs(folder, exist_ok=True)
        return folder
    except OSError:
        return tempfile.mkdtemp(prefix=f"xsp_{name}_")


# Plain transliteration of the data path arithmetic, one value at a time

def reference_fft(real, imag):
    x = [(int(r), int(i)) for r, i in zip(real, imag)]
    for stage in range(1, 10):
        span = 1 << (9 - stage)
        for i in range(512):
            if i & span:
                continue
            a = x[i]
            b = x[i + span]
            w_re, w_im = model.TWIDDLES[(i % span) << (stage - 1)]
            x[i] = (sat(rne(a[0] + b[0], 1), 16), sat(rne(a[1] + b[1], 1), 16))
            d_re = a[0] - b[0]
            d_im = a[1] - b[1]
            x[i + span] = (sat(rne(d_re * w_re - d_im * w_im, 16), 16),
                           sat(rne(d_re * w_im + d_im * w_re, 16), 16))
    return [x[bitrev9(k)] for k in range(512)]


def reference_slice_products(words, shift):
    """Per-frame products of one frame, as lists [p][k] of (re, im)."""
    spectra = []
    for receiver in (0, 1):
        re_part = [model.to_signed(int(w) >> (32 * receiver), 16) for w in words]
        im_part = [model.to_signed(int(w) >> (32 * receiver + 16), 16) for w in words]
        z = reference_fft(re_part, im_part)
        am = []
        pm = []
        for k in range(256):
            zk = z[k]
            zm = z[(512 - k) % 512]
            am.append((sat(rne(zk[0] + zm[0], 1), 16), sat(rne(zk[1] - zm[1], 1), 16)))
            pm.append((sat(rne(zk[1] + zm[1], 1), 16), sat(rne(zm[0] - zk[0], 1), 16)))
        spectra.append((am, pm))
    (am0, pm0), (am1, pm1) = spectra
    result = []
    for a_list, b_list in ((am0, am1), (pm0, pm1), (am0, pm1), (pm0, am1)):
        row = []
        for a, b in zip(a_list, b_list):
            real = a[0] * b[0] + a[1] * b[1]
            imag = a[1] * b[0] - a[0] * b[1]
            row.append((sat(rne(real, shift), 32), sat(rne(imag, shift), 32)))
        result.append(row)
    return result


# Tests

def test_rounding():
    print("rne and sat: hand-worked values")
    cases = [
        (5, 1, 2), (7, 1, 4), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
        (6, 2, 2), (10, 2, 2), (9, 2, 2), (11, 2, 3), (-6, 2, -2), (-10, 2, -2), (-9, 2, -2),
        (-11, 2, -3), (0x18000, 16, 2), (0x28000, 16, 2), (-0x18000, 16, -2), (-0x8000, 16, 0),
        (0x8001, 16, 1), (-0x8001, 16, -1), (12345, 0, 12345), (-12345, 0, -12345),
    ]
    wrong = [(v, s, want, rne(v, s)) for v, s, want in cases if rne(v, s) != want]
    check("half to even on both signs", not wrong, f"{len(cases)} values" if not wrong else str(wrong))

    values = np.arange(-70000, 70000, 97, dtype=np.int64)
    same = all(rne(values, s).tolist() == [rne(int(v), s) for v in values] for s in (1, 4, 15, 16))
    check("array and scalar forms agree", same)

    def nearest_even(v, s):
        exact = v / 2 ** s
        if exact % 1 == 0.5:
            return round(exact)
        return math.floor(exact + 0.5)

    exact = all(rne(int(v), s) == nearest_even(int(v), s) for v in values for s in (1, 3, 16))
    check("matches nearest, ties to even, over a range", exact)

    half_up = [(5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1), (10, 2, 3), (-10, 2, -2)]
    wrong = [(v, s, want) for v, s, want in half_up if rne(v, s, half_up=True) != want]
    check("test-only half-up rounding", not wrong, str(wrong) if wrong else "")

    check("sat to 16 and 32 bits", sat(40000, 16) == 32767 and sat(-40000, 16) == -32768
          and sat(1 << 31, 32) == (1 << 31) - 1 and sat(-(1 << 31) - 5, 32) == -(1 << 31)
          and sat(-32768, 16) == -32768)


def test_cordic():
    print("CORDIC: table and accuracy against atan2 and hypot")
    table = model.ATAN_TABLE
    check("atan table", table[0] == 131072 and table[1] == 77376 and table[15] == 5 and len(table) == 16,
          f"a = {table[:4]} ... {table[-2:]}")
    margins = [abs((2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) % 1 - 0.5) for i in range(1, 16)]
    check("no table entry near a rounding tie", min(margins) > 1e-3, f"closest {min(margins):.4f}")

    rng = np.random.default_rng(11)
    in_phase = rng.integers(-32768, 32768, 300000)
    quadrature = rng.integers(-32768, 32768, 300000)
    corners = np.array([[-32768, -32768], [-32768, 32767], [32767, -32768], [32767, 32767], [-32768, 0],
                        [0, -32768], [32767, 0], [0, 32767], [-1, 0], [1, 1], [-64, -1]])
    in_phase = np.concatenate((in_phase, corners[:, 0]))
    quadrature = np.concatenate((quadrature, corners[:, 1]))
    magnitude, phase = model.cordic(in_phase, quadrature)
    radius = np.hypot(in_phase, quadrature)

    # Error budget: the final floor costs up to 1 LSB of each output, the rounded table and the
    # residual angle about 0.8 LSB of phase, and truncation inside the iterations adds an error
    # that shrinks with the radius
    magnitude_error = np.abs(magnitude - model.CORDIC_GAIN * radius)
    check("magnitude within 4 LSB of gain times |IQ|", magnitude_error.max() <= 4.0,
          f"largest {magnitude_error.max():.2f}")
    reference = np.arctan2(quadrature, in_phase) / (2 * np.pi) * 65536
    phase_error = np.abs((phase - reference + 32768) % 65536 - 32768)
    usable = radius >= 64
    bound = 2.0 + 16384.0 / radius[usable]
    check("phase within 2 + 16384/|IQ| LSB for |IQ| >= 64", np.all(phase_error[usable] <= bound),
          f"largest {phase_error[radius >= 16384].max():.2f} LSB at |IQ| >= 16384, "
          f"{phase_error[usable].max():.1f} LSB overall")
    check("magnitude fits 17 bits unsigned", magnitude.min() >= 0 and magnitude.max() < 1 << 17,
          f"largest {magnitude.max()}")
    check("scalar call agrees", model.cordic(-32768, -32768) == (int(magnitude[-11]), int(phase[-11])),
          f"cordic(-32768, -32768) = {model.cordic(-32768, -32768)}")


def test_twiddles():
    print("Quarter wave and twiddle table")
    wave = model.quarter_wave()
    check("quarter wave end points", wave[0] == 32767 and wave[64] == 23170 and wave[128] == 0 and len(wave) == 129)
    margins = [abs((32768 * math.cos(2 * math.pi * m / 512)) % 1 - 0.5) for m in range(1, 128)]
    check("no quarter-wave entry near a rounding tie", min(margins) > 1e-6, f"closest {min(margins):.2e}")

    table = model.twiddle_table()

    def part(c):
        code = min(32767, math.floor(32768 * abs(c) + 0.5))
        return code if c >= 0 else -code

    direct = [(part(math.cos(2 * math.pi * k / 512)), part(-math.sin(2 * math.pi * k / 512))) for k in range(256)]
    check("tw[k] built from the quarter wave equals the direct formula", table == direct)
    check("1.0 stored as 0x7FFF", table[0] == (0x7FFF, 0) and table[128] == (0, -0x7FFF)
          and table[64] == (23170, -23170), f"tw[0] {table[0]}, tw[128] {table[128]}")
    words = model.twiddle_words()
    check("twiddle word has the real part in bits 15:0", words[0] == 0x00007FFF and words[128] == 0x80010000,
          f"tw word 128 = {words[128]:08x}")

    text = open(os.path.join(ROOT, "rtl", "top", "xsp_quarter_wave.sv")).read()
    entries = {int(m): int(c) for m, c in re.findall(r"8'd(\d+): value = 16'd(\d+);", text)}
    check("xsp_quarter_wave.sv matches the model", entries == dict(enumerate(wave)), f"{len(entries)} entries")


def test_fft():
    print("FFT against numpy's float FFT and the plain transliteration")
    rng = np.random.default_rng(21)
    real = rng.integers(-16384, 16384, (64, 512))
    imag = rng.integers(-16384, 16384, (64, 512))
    counts = {}
    z_re, z_im = model.fft512(real, imag, counts=counts)
    reference = np.fft.fft(real + 1j * imag, axis=-1) / 512
    error = max(np.abs(z_re - reference.real).max(), np.abs(z_im - reference.imag).max())
    check("scaled FFT within 3 LSB on 64 random frames", error <= 3.0 and not any(counts.values()),
          f"largest error {error:.2f} LSB")

    am, pm = model.separate(z_re, z_im)
    am_reference = np.fft.fft(real, axis=-1)[:, :256] / 512
    pm_reference = np.fft.fft(imag, axis=-1)[:, :256] / 512
    error = max(np.abs(am[0] - am_reference.real).max(), np.abs(am[1] - am_reference.imag).max(),
                np.abs(pm[0] - pm_reference.real).max(), np.abs(pm[1] - pm_reference.imag).max())
    check("separation within 3 LSB of the float AM and PM spectra", error <= 3.0, f"largest error {error:.2f} LSB")

    for frame in range(2):
        exact = reference_fft(real[frame], imag[frame])
        same = exact == list(zip(z_re[frame].tolist(), z_im[frame].tolist()))
        check(f"frame {frame} bit-exact against the transliteration", same)


def test_fullscale():
    print("Full-scale butterflies saturate instead of wrapping")
    real = np.zeros(512, dtype=np.int64)
    imag = np.zeros(512, dtype=np.int64)
    real[64], imag[64] = 32767, 32767
    real[320], imag[320] = -32768, -32768
    stage_re, stage_im = model.fft_stage(real, imag, 1)
    d = 32767 - -32768
    unsaturated = rne(d * 23170 - d * -23170, 16)
    check("stage 1 rotated difference of x[64], x[320] with W^64 is 32767 + j0",
          (int(stage_re[320]), int(stage_im[320])) == (32767, 0),
          f"unsaturated {unsaturated}, wrapped would be {unsaturated - 65536}")
    check("stage 1 sum of x[64], x[320] is 0 + j0 (-1/2 to even)",
          (int(stage_re[64]), int(stage_im[64])) == (0, 0))

    # Full-scale frames in all four quadrants, both signs
    rng = np.random.default_rng(31)
    levels = np.array([-32768, -32767, 32767, 32766, 0])
    real = levels[rng.integers(0, 4, (3, 512))]
    imag = levels[rng.integers(0, 4, (3, 512))]
    real[:, 64], imag[:, 64], real[:, 320], imag[:, 320] = 32767, 32767, -32768, -32768
    quadrants = {(bool(r > 0), bool(i > 0)) for r, i in zip(real[0], imag[0])}
    counts = {}
    z_re, z_im = model.fft512(real, imag, counts=counts)
    saturated = sum(counts.values())
    check("frames cover all four quadrants and saturate", len(quadrants) == 4 and saturated > 0,
          f"{saturated} saturated parts, {counts.get('fft1', 0)} in stage 1")
    for frame in range(3):
        exact = reference_fft(real[frame], imag[frame])
        same = exact == list(zip(z_re[frame].tolist(), z_im[frame].tolist()))
        check(f"full-scale frame {frame} bit-exact against the transliteration", same)
    inside = all(np.all((part >= -32768) & (part <= 32767)) for part in (z_re, z_im))
    check("outputs stay in 16 bits", inside)


def test_products():
    print("Separation, products, PROD_SHIFT and accumulation")
    a = (np.array([3]), np.array([4]))
    b = (np.array([1]), np.array([2]))
    real, imag = model.conj_product(a, b)
    check("A conj(B) for (3+j4)(1-j2)", (int(real[0]), int(imag[0])) == (11, -2))

    ones = np.zeros(256, dtype=np.int64)
    big = np.full(256, -32768, dtype=np.int64)
    p_re, p_im, overflow = model.products((big, big), (ones, ones), (big, big), (ones, ones), 0)
    check("product 2^31 saturates to 0x7FFFFFFF and flags overflow",
          int(p_re[0, 0]) == (1 << 31) - 1 and bool(overflow), f"AM-AM real {int(p_re[0, 0])}")
    p_re, p_im, overflow = model.products((big, big), (ones, ones), (big, big), (ones, ones), 1)
    check("PROD_SHIFT 1 keeps it in range", int(p_re[0, 0]) == 1 << 30 and not bool(overflow))

    small = (np.full(256, 3), np.full(256, 0))
    p_re, _, _ = model.products(small, small, (np.full(256, 1), ones), small, 1)
    check("PROD_SHIFT rounds half to even", int(p_re[0, 0]) == rne(3, 1) == 2 and int(p_re[1, 0]) == 4,
          f"AM-AM {int(p_re[0, 0])}, PM-PM {int(p_re[1, 0])}")

    bank = np.full((4, 256), (1 << 31) - 10, dtype=np.int64)
    step = np.full((4, 256), 5, dtype=np.int64)
    real, imag, overflow = model.accumulate(bank, -bank, step, -step)
    check("bank sum without saturation", int(real[0, 0]) == (1 << 31) - 5 and not overflow)
    real, imag, overflow = model.accumulate(real, imag, 2 * step, -2 * step)
    check("bank sum saturates at both limits and flags overflow",
          int(real[0, 0]) == (1 << 31) - 1 and int(imag[0, 0]) == -(1 << 31) and overflow)

    rng = np.random.default_rng(41)
    words = model.random_frame_words(rng, 3)
    for shift in (0, 7):
        p_re, p_im, _ = model.slice_frames(words, shift)
        same = True
        for frame in range(3):
            exact = reference_slice_products(words[frame], shift)
            fast = [[(int(p_re[frame, p, k]), int(p_im[frame, p, k])) for k in range(256)] for p in range(4)]
            same = same and exact == fast
        check(f"slice products bit-exact against the transliteration, PROD_SHIFT {shift}", same)


def test_conditioning():
    print("CORDIC input, detrending, window and packing")
    config = model.Config(window=list(range(1000, 1512)))
    words = model.window_words(config.window)
    check("window word j holds w[2j] in bits 15:0", words[0] == (1001 << 16 | 1000)
          and model.window_from_words(words) == config.window)

    beats = model.pack_beats([1000], [-2], [-3], [4])
    check("smp_data holds I0, Q0, I1, Q1 from bit 0 up", int(beats[0]) == 0x0004FFFDFFFE03E8)

    # A clean carrier: PM stays near PHASE0 whatever the start phase
    count = 2048
    freq = 0x9E3779B9
    worst = 0
    for start in np.linspace(0.0, 1.0, 17)[:-1] + 0.4995:
        ramp = (round(start * 2 ** 32) + np.arange(count, dtype=np.uint64) * np.uint64(freq)) & np.uint64(2 ** 32 - 1)
        angle = 2 * np.pi * ramp.astype(np.float64) / 2 ** 32
        i0 = np.round(20000 * np.cos(angle)).astype(np.int64)
        q0 = np.round(20000 * np.sin(angle)).astype(np.int64)
        beats = model.pack_beats(i0, q0, i0, q0)
        phase0 = (0, 0x40000000)
        config = model.Config(window=[0x7FFF] * 512, a_nom=(round(model.CORDIC_GAIN * 20000),) * 2,
                              freq=(freq, freq), phase0=phase0, frames=4)
        _, pm0, _, pm1 = model.unpack_words(model.condition(beats, config))
        worst = max(worst, int(np.abs(pm0).max()), int(np.abs(pm1 + 16384).max()))
    check("PM of a clean carrier stays near PHASE0 for 16 start phases", worst <= 8,
          f"largest deviation {worst} LSB")
    check("PM at beat 0 is -PHASE0 / 2^16", int(pm0[0]) == 0 and int(pm1[0]) == -16384)

    config = model.Config(window=[0x8000] * 512, a_nom=(100000, 0), frames=4)
    beats = model.pack_beats([32767, 0], [0, 0], [-32768, 0], [-32768, 0])
    am0, _, am1, _ = model.unpack_words(model.condition(beats, config))
    check("AM is saturated to 16 bits (window 1.0)", int(am0[0]) == -32768 and int(am1[0]) == 32767,
          f"AM0 {int(am0[0])}, AM1 {int(am1[0])}")
    config.window = [0xFFFF] * 512
    am0, _, am1, _ = model.unpack_words(model.condition(beats, config))
    check("window 0xFFFF saturates the windowed value", int(am0[0]) == -32768 and int(am1[0]) == 32767)


def test_sweep():
    print("Framing, slice sum and snapshot accumulation")
    rng = np.random.default_rng(51)
    config = model.Config(window=make_cases.hann_window(), a_nom=(30000, 30000), freq=(0x01000000, 0x02000000),
                          phase0=(0, 0), prod_shift=3, snap_accum=True, frames=8)
    sweeps = [rng.integers(0, 1 << 63, 8 * 512, dtype=np.uint64) for _ in range(3)]
    started = time.time()
    results = model.run_sweeps(config, sweeps)
    elapsed = time.time() - started
    check("three 8-frame sweeps run well under 30 s", elapsed < 10.0, f"{elapsed:.2f} s")

    sweep = model.Sweep(config).run(sweeps[0])
    frames = sweep.words.reshape(8, 512)
    same = True
    for slice_index in range(4):
        bank_re, bank_im, _ = model.slice_run(frames[[slice_index, slice_index + 4]], 3)
        same = (same and np.array_equal(bank_re, sweep.bank_re[slice_index])
                and np.array_equal(bank_im, sweep.bank_im[slice_index]))
    check("frame f goes to slice f mod 4", same)

    totals = [model.Sweep(config).run(beats).bank_re.sum(axis=0) for beats in sweeps]
    first = np.array([w & model.MASK64 for w in results[0][0]], dtype=np.uint64).view(np.int64).reshape(4, 256)
    second = np.array([w & model.MASK64 for w in results[1][0]], dtype=np.uint64).view(np.int64).reshape(4, 256)
    check("first dump after reset does not accumulate", np.array_equal(first, totals[0]))
    check("later dumps add the previous snapshot", np.array_equal(second, totals[0] + totals[1]))
    imag = (results[0][0][5] >> 64) & model.MASK64
    check("snapshot word holds imag in bits 127:64",
          model.to_signed(imag, 64) == int(model.Sweep(config).run(sweeps[0]).bank_im.sum(axis=0)[0, 5]))

    config.snap_accum = False
    plain = model.run_sweeps(config, sweeps[:2])
    second = np.array([w & model.MASK64 for w in plain[1][0]], dtype=np.uint64).view(np.int64).reshape(4, 256)
    check("without SNAP_ACCUM a dump replaces the snapshot", np.array_equal(second, totals[1]))

    # 64-bit wrap and flags when accumulating
    snapshot = model.Snapshot()
    snapshot.valid = True
    snapshot.real[:] = np.uint64(model.MASK64)
    snapshot.flags = 0x02
    sweep.config = model.Config(window=config.window, snap_accum=True, frames=8)
    sweep.bank_re[:] = 0
    sweep.bank_re[0, 0, 0] = 2
    sweep.overflow = [True, False, False, False]
    snapshot.dump(sweep)
    check("accumulating dump wraps modulo 2^64 and ORs SNAP_FLAGS",
          int(snapshot.real[0, 0]) == 1 and int(snapshot.real[0, 1]) == model.MASK64 and snapshot.flags == 0x03)
    sweep.config.snap_accum = False
    snapshot.dump(sweep)
    check("plain dump replaces SNAP_FLAGS", snapshot.flags == 0x01)


def full_scale_sweep(frames, shift, slices):
    """Constant frames with every windowed AM and PM at -32768, so that each product at bin 0 is 2^30.
    Returns the sweep and its snapshot."""
    config = model.Config(window=[0x8000] * 512, a_nom=(0x1FFFF, 0x1FFFF), freq=(0, 0),
                          phase0=(0x80000000, 0x80000000), prod_shift=shift, frames=frames)
    beats = np.full(frames * 512, int(model.pack_beats([12000], [-5000], [-7000], [9000])[0]), dtype=np.uint64)
    sweep = model.Sweep(config, slices=slices).run(beats)
    return sweep, model.Snapshot().dump(sweep)


def test_slices():
    print("Slice count: dealing, FRAMES, headroom and saturation with two slices")
    rng = np.random.default_rng(53)
    config = model.Config(window=make_cases.hann_window(), a_nom=(30000, 30000), freq=(0x01000000, 0x02000000),
                          phase0=(0, 0), prod_shift=3, frames=6)
    beats = rng.integers(0, 1 << 63, 6 * 512, dtype=np.uint64)
    sweep = model.Sweep(config, slices=2).run(beats)
    frames = sweep.words.reshape(6, 512)
    same = True
    for slice_index in range(2):
        bank_re, bank_im, _ = model.slice_run(frames[[slice_index, slice_index + 2, slice_index + 4]], 3)
        same = (same and np.array_equal(bank_re, sweep.bank_re[slice_index])
                and np.array_equal(bank_im, sweep.bank_im[slice_index]))
    check("frame f goes to slice f mod 2, frames 0 and 1 overwriting", same and sweep.bank_re.shape[0] == 2)

    taken = {slices: [f for f in (0, 2, 3, 4, 6, 8, 65536, 65538) if model.frames_valid(f, slices)]
             for slices in (2, 4)}
    check("FRAMES taken: 2, 4, 6, 8 and 65536 by two slices, 4, 8 and 65536 by four",
          taken == {2: [2, 4, 6, 8, 65536], 4: [4, 8, 65536]}, str(taken))
    refused = []
    for frames, slices in ((0, 2), (3, 2), (65538, 2), (2, 4), (6, 4)):
        try:
            model.Sweep(model.Config(frames=frames), slices=slices)
        except ValueError:
            refused.append((frames, slices))
    check("a sweep of 0, 3 or 65538 frames is refused with two slices, 2 or 6 with four",
          len(refused) == 5, str(refused))

    # The specification's headroom table, both columns
    table = {2: (12, 6), 8: (1020, 510), 12: (16380, 8190), 14: (65532, 32766), 15: (65536, 65534),
             16: (65536, 65536)}
    computed = {shift: (model.largest_safe_frames(shift, 4), model.largest_safe_frames(shift, 2)) for shift in table}
    check("largest FRAMES that cannot saturate, four and two slices", computed == table, str(computed))

    # Full scale at bin 0: 2^30 a product, 2^29 after PROD_SHIFT 1, so a bank holds three frames
    for slices in (4, 2):
        clean, clean_snapshot = full_scale_sweep(3 * slices, 1, slices)
        full, full_snapshot = full_scale_sweep(4 * slices, 1, slices)
        real, _ = clean_snapshot.signed()
        check(f"{slices} slices: three full-scale frames a slice leave every bank clear",
              clean.flags() == 0 and all(int(real[p, 0]) == 3 * slices << 29 for p in range(4)),
              f"{3 * slices} frames, SNAP_FLAGS {clean.flags():#04x}, AM-AM bin 0 {int(real[0, 0])}")
        real, imag = full_snapshot.signed()
        limit = (1 << 31) - 1
        check(f"{slices} slices: the fourth saturates every bank",
              full.flags() == (1 << slices) - 1 and all(int(real[p, 0]) == slices * limit for p in range(4))
              and not imag.any() and not real[:, 1:].any(),
              f"{4 * slices} frames, SNAP_FLAGS {full.flags():#04x}, AM-AM bin 0 {int(real[0, 0])}")

    # Eight frames: two a slice in the full size, four in the derivative
    four, four_snapshot = full_scale_sweep(8, 1, 4)
    two, two_snapshot = full_scale_sweep(8, 1, 2)
    check("eight full-scale frames at PROD_SHIFT 1 saturate two slices but not four",
          four.flags() == 0 and two.flags() == 0x03
          and int(four_snapshot.signed()[0][0, 0]) == 1 << 32
          and int(two_snapshot.signed()[0][0, 0]) == 2 * ((1 << 31) - 1),
          f"SNAP_FLAGS {four.flags():#04x} and {two.flags():#04x}")

    # The full size's saturating case on two slices
    case = make_cases.case_saturate()
    results = {slices: model.run_sweeps(case.config, case.sweeps, slices=slices)[0] for slices in (4, 2)}
    differ = sum(1 for a, b in zip(results[4][0], results[2][0]) if a != b)
    check("case saturate: SNAP_FLAGS 0x0f with four slices and 0x03 with two, and the sums differ",
          results[4][1] == 0x0F and results[2][1] == 0x03 and differ > 0,
          f"{differ} snapshot words differ")

    # Where no bank saturates, the slice count does not show
    case = make_cases.case_workload()
    results = {slices: model.run_sweeps(case.config, case.sweeps, slices=slices)[0] for slices in (4, 2)}
    check("case workload: the same snapshot with two slices as with four", results[4] == results[2])


def bias_error(half_up, frames=4096, sigma=64.0):
    """Mean AM-AM product at bin 1 less the float reference, with its standard error."""
    rng = np.random.default_rng(61)
    parts = np.clip(np.round(rng.normal(0.0, sigma, (4, frames, 512))), -32768, 32767).astype(np.int64)
    words = model.pack_words(*parts)
    p_re, p_im, _ = model.slice_frames(words, 0, half_up=half_up)
    spectrum0 = np.fft.fft(parts[0], axis=-1)[:, 1] / 512
    spectrum1 = np.fft.fft(parts[2], axis=-1)[:, 1] / 512
    reference = spectrum0 * np.conj(spectrum1)
    difference = p_re[:, 0, 1] - reference.real
    error = complex(difference.mean(), (p_im[:, 0, 1] - reference.imag).mean())
    return error, difference.std() / math.sqrt(frames)


def test_bias():
    print("Rounding bias: AM-AM at bin 1 over 4096 frames of independent noise")
    tolerance = 0.5
    error, spread = bias_error(half_up=False)
    check("half to even: mean within 0.5 LSB^2 of the float reference", abs(error) < tolerance,
          f"error {error.real:+.3f}{error.imag:+.3f}j, standard error {spread:.3f}")

    # The same check must reject the quarter-LSB stage bias of half-up rounding
    error, spread = bias_error(half_up=True)
    seen = abs(error) >= tolerance
    print(f"  check applied to half-up rounding: {'FAILS as required' if seen else 'passes'} "
          f"(error {error.real:+.3f}{error.imag:+.3f}j, standard error {spread:.3f})")
    check("bias check was seen to fail on half-up rounding", seen)


def test_slice_vectors():
    print("slice-vectors command")
    folder = scratch_folder("slice_vectors")
    status = model.main(["slice-vectors", "--seed", "7", "--frames", "5", "--shift", "0", "--out", folder])
    words = np.array(model.read_hex(os.path.join(folder, "in.hex")), dtype=np.uint64)
    twiddles = model.read_hex(os.path.join(folder, "tw.hex"))
    bank = model.read_hex(os.path.join(folder, "bank.hex"))
    flags = model.read_hex(os.path.join(folder, "flags.hex"))
    check("file sizes", status == 0 and len(words) == 5 * 512 and len(twiddles) == 256 and len(bank) == 1024
          and len(flags) == 1)
    bank_re, bank_im, overflow = model.slice_run(words, 0)
    check("bank file matches the model on its own input", bank == model.bank_words(bank_re, bank_im)
          and flags[0] == int(overflow), f"overflow {flags[0]}")
    check("twiddle file matches the table", twiddles == model.twiddle_words())


def test_cases():
    print("Committed test cases")
    folder = scratch_folder("cases")
    make_cases.main(["--out", folder])
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(folder))
    match, mismatch, errors = filecmp.cmpfiles(cases, folder, names, shallow=False)
    check("tests/cases is current with model/make_cases.py", not mismatch and not errors,
          f"{len(match)} files" if not (mismatch or errors) else f"differ: {mismatch + errors}")
    total = sum(os.path.getsize(os.path.join(cases, name)) for name in match)
    check("cases stay under 2.5 MB", total < 2_500_000, f"{total} bytes")
    for builder in make_cases.BUILDERS:
        case = builder()
        status = model.main(["check"] + case.check_arguments(cases))
        check(f"case {case.name} replays against the model", status == 0)
        kinds = ("exp", "meta") if case.stimulus else ("cfg", "stim", "exp", "meta")
        headers = [open(os.path.join(cases, f"{case.name}.{kind}.hex")).readline().strip() for kind in kinds]
        check(f"case {case.name} files carry the generated-file header",
              all(line == f"// {make_cases.HEADER}" for line in headers))


def main():
    started = time.time()
    tests = (test_rounding, test_cordic, test_twiddles, test_fft, test_fullscale, test_products,
             test_conditioning, test_sweep, test_slices, test_bias, test_slice_vectors, test_cases)
    for test in tests:
        try:
            test()
        except Exception:
            traceback.print_exc()
            check(f"{test.__name__} ran to the end", False)
    print(f"time {time.time() - started:.1f} s")
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
