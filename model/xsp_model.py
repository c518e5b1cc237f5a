#!/usr/bin/env python3
# Francolin-XSP reference model

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

FRAME_POINTS = 512
BINS = 256
SLICES = 4
PRODUCTS = 4
PRODUCT_NAMES = ("AM-AM", "PM-PM", "AM-PM", "PM-AM")
CORDIC_ITERATIONS = 16

# Register map, word addresses
ADDR_CONFIG = 0x0002
ADDR_FRAMES = 0x0003
ADDR_A_NOM = (0x0010, 0x0011)
ADDR_FREQ = (0x0012, 0x0013)
ADDR_PHASE0 = (0x0014, 0x0015)
ADDR_WINDOW = 0x0100

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


# Rounding and saturation

def rne(value, shift, half_up=False):
    """Shift right by shift bits, rounding half to even."""
    # half_up is for the self-test only, which shows the bias that half to even removes
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64, copy=False)
        quotient = value >> shift
        remainder = value - (quotient << shift)
        if half_up:
            return quotient + (remainder >= half)
        odd = (quotient & 1) == 1
        return quotient + ((remainder > half) | ((remainder == half) & odd))
    value = int(value)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    if half_up:
        return quotient + (1 if remainder >= half else 0)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, bits):
    """Limit value to the two's complement range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def _sat_counted(value, bits, counts, key):
    result = sat(value, bits)
    if counts is not None:
        counts[key] = counts.get(key, 0) + int(np.count_nonzero(result != value))
    return result


def to_signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64) & ((1 << bits) - 1)
        return value - ((value >> (bits - 1)) << bits)
    value = int(value) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def bitrev9(index):
    return int(format(index, "09b")[::-1], 2)


# CORDIC

def atan_table():
    """Angles atan(2^-i) in units of 2^-20 turn, rounded half away from zero."""
    table = []
    for step in range(CORDIC_ITERATIONS):
        exact = (1 << 20) * math.atan(2.0 ** -step) / (2.0 * math.pi)
        table.append(math.floor(exact + 0.5))
    return table


ATAN_TABLE = atan_table()
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -step) for step in range(CORDIC_ITERATIONS))


def cordic(in_phase, quadrature):
    """Vectoring CORDIC. Returns (magnitude with gain, phase in 2^-16 turn)."""
    scalar = np.isscalar(in_phase) and np.isscalar(quadrature)
    i_value = np.asarray(in_phase, dtype=np.int64)
    q_value = np.asarray(quadrature, dtype=np.int64)

    # Fold the left half plane by half a turn
    negative = i_value < 0
    x = np.where(negative, -4 * i_value, 4 * i_value)
    y = np.where(negative, -4 * q_value, 4 * q_value)
    z = np.where(negative, 1 << 19, 0).astype(np.int64)

    # Rotate towards the x axis
    for step, angle in enumerate(ATAN_TABLE):
        x_shifted = x >> step
        y_shifted = y >> step
        up = y >= 0
        x, y = np.where(up, x + y_shifted, x - y_shifted), np.where(up, y - x_shifted, y + x_shifted)
        z = np.where(up, z + angle, z - angle)

    magnitude = x >> 2
    phase = ((z & 0xFFFFF) >> 4) & 0xFFFF
    if scalar:
        return int(magnitude), int(phase)
    return magnitude, phase


# Twiddles

def quarter_wave():
    """c[m] = min(32767, floor(32768 cos(2 pi m/512) + 1/2)) for m = 0 to 128."""
    return [min(32767, math.floor(32768.0 * math.cos(2.0 * math.pi * m / FRAME_POINTS) + 0.5))
            for m in range(129)]


def twiddle_table():
    """tw[k] = exp(-j 2 pi k/512) in Q1.15 as (real, imag) for k = 0 to 255."""
    wave = quarter_wave()
    table = []
    for k in range(BINS):
        real = wave[k] if k <= 128 else -wave[256 - k]
        imag = -wave[abs(128 - k)]
        table.append((real, imag))
    return table


TWIDDLES = twiddle_table()
TWIDDLE_RE = np.array([real for real, _ in TWIDDLES], dtype=np.int64)
TWIDDLE_IM = np.array([imag for _, imag in TWIDDLES], dtype=np.int64)


def twiddle_words():
    return [(real & 0xFFFF) | ((imag & 0xFFFF) << 16) for real, imag in TWIDDLES]


# FFT

def fft_stage(real, imag, stage, half_up=False, counts=None):
    """One in-place radix-2 DIF stage (1 to 9) on arrays of shape (..., 512)."""
    span = 1 << (9 - stage)
    shape = real.shape[:-1] + (FRAME_POINTS // (2 * span), 2, span)
    real = real.reshape(shape)
    imag = imag.reshape(shape)
    a_re = real[..., 0, :]
    a_im = imag[..., 0, :]
    b_re = real[..., 1, :]
    b_im = imag[..., 1, :]
    index = np.arange(span) << (stage - 1)
    w_re = TWIDDLE_RE[index]
    w_im = TWIDDLE_IM[index]

    # Sum path
    key = f"fft{stage}"
    sum_re = _sat_counted(rne(a_re + b_re, 1, half_up), 16, counts, key)
    sum_im = _sat_counted(rne(a_im + b_im, 1, half_up), 16, counts, key)

    # Rotated difference
    d_re = a_re - b_re
    d_im = a_im - b_im
    rot_re = _sat_counted(rne(d_re * w_re - d_im * w_im, 16, half_up), 16, counts, key)
    rot_im = _sat_counted(rne(d_re * w_im + d_im * w_re, 16, half_up), 16, counts, key)

    out_re = np.stack((sum_re, rot_re), axis=-2).reshape(shape[:-3] + (FRAME_POINTS,))
    out_im = np.stack((sum_im, rot_im), axis=-2).reshape(shape[:-3] + (FRAME_POINTS,))
    return out_re, out_im


BITREV = np.array([bitrev9(k) for k in range(FRAME_POINTS)], dtype=np.int64)


def fft512(real, imag, half_up=False, counts=None):
    """Fixed-point 512-point FFT scaled by 1/512. Returns Z[k] in natural order."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(1, 10):
        real, imag = fft_stage(real, imag, stage, half_up, counts)
    return real[..., BITREV], imag[..., BITREV]


# Separation and products

BIN_INDEX = np.arange(BINS)
MIRROR_INDEX = (FRAME_POINTS - BIN_INDEX) % FRAME_POINTS


def separate(z_re, z_im, half_up=False, counts=None):
    """Split Z into the AM and PM spectra, bins 0 to 255. Returns ((am_re, am_im), (pm_re, pm_im))."""
    zk_re = z_re[..., BIN_INDEX]
    zk_im = z_im[..., BIN_INDEX]
    zm_re = z_re[..., MIRROR_INDEX]
    zm_im = z_im[..., MIRROR_INDEX]
    am_re = _sat_counted(rne(zk_re + zm_re, 1, half_up), 16, counts, "separate")
    am_im = _sat_counted(rne(zk_im - zm_im, 1, half_up), 16, counts, "separate")
    pm_re = _sat_counted(rne(zk_im + zm_im, 1, half_up), 16, counts, "separate")
    pm_im = _sat_counted(rne(zm_re - zk_re, 1, half_up), 16, counts, "separate")
    return (am_re, am_im), (pm_re, pm_im)


def conj_product(a, b):
    """A conj(B), exact."""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def products(am0, pm0, am1, pm1, shift, counts=None):
    """The four products, shifted and saturated to 32 bits.

    Returns (real, imag, overflow) with real and imag of shape (..., 4, 256) and
    overflow true for each frame in which any part saturated.
    """
    pairs = ((am0, am1), (pm0, pm1), (am0, pm1), (pm0, am1))
    exact = [conj_product(a, b) for a, b in pairs]
    exact_re = np.stack([part[0] for part in exact], axis=-2)
    exact_im = np.stack([part[1] for part in exact], axis=-2)
    shifted_re = rne(exact_re, shift)
    shifted_im = rne(exact_im, shift)
    real = _sat_counted(shifted_re, 32, counts, "product")
    imag = _sat_counted(shifted_im, 32, counts, "product")
    overflow = np.any((real != shifted_re) | (imag != shifted_im), axis=(-2, -1))
    return real, imag, overflow


def accumulate(bank_re, bank_im, product_re, product_im, counts=None):
    """Saturating 32-bit bank update. Returns (real, imag, overflow)."""
    sum_re = bank_re + product_re
    sum_im = bank_im + product_im
    real = _sat_counted(sum_re, 32, counts, "bank")
    imag = _sat_counted(sum_im, 32, counts, "bank")
    return real, imag, bool(np.any((real != sum_re) | (imag != sum_im)))


# Input words

def pack_beats(i0, q0, i1, q1):
    """smp_data beats from the receivers' I and Q."""
    parts = [np.asarray(value, dtype=np.int64) & 0xFFFF for value in (i0, q0, i1, q1)]
    words = parts[0] | (parts[1] << 16) | (parts[2] << 32) | (parts[3] << 48)
    return words.astype(np.uint64)


def unpack_words(words):
    """Split 64-bit in_data words into (re0, im0, re1, im1)."""
    words = np.asarray(words, dtype=np.uint64)
    fields = [(words >> np.uint64(16 * part)) & np.uint64(0xFFFF) for part in range(4)]
    return tuple(to_signed(value.astype(np.int64), 16) for value in fields)


def pack_words(re0, im0, re1, im1):
    """in_data words from both receivers' packed AM (real) and PM (imaginary) values."""
    return pack_beats(re0, im0, re1, im1)


def window_words(coefficients):
    """Window table words, w[2j] in bits 15:0 and w[2j+1] in bits 31:16."""
    return [(coefficients[2 * j] & 0xFFFF) | ((coefficients[2 * j + 1] & 0xFFFF) << 16)
            for j in range(FRAME_POINTS // 2)]


def window_from_words(words):
    coefficients = []
    for word in words:
        coefficients.append(word & 0xFFFF)
        coefficients.append((word >> 16) & 0xFFFF)
    return coefficients


# Configuration

@dataclass
class Config:
    window: list = field(default_factory=lambda: [0x7FFF] * FRAME_POINTS)
    a_nom: tuple = (0, 0)
    freq: tuple = (0, 0)
    phase0: tuple = (0, 0)
    prod_shift: int = 0
    snap_accum: bool = False
    frames: int = 4

    def config_word(self):
        return (self.prod_shift & 0x1F) | (int(self.snap_accum) << 8)

    def register_writes(self):
        """(address, data) pairs in the order a host loads them."""
        writes = [(ADDR_WINDOW + j, word) for j, word in enumerate(window_words(self.window))]
        writes += [(ADDR_A_NOM[r], self.a_nom[r]) for r in (0, 1)]
        writes += [(ADDR_FREQ[r], self.freq[r]) for r in (0, 1)]
        writes += [(ADDR_PHASE0[r], self.phase0[r]) for r in (0, 1)]
        writes += [(ADDR_CONFIG, self.config_word()), (ADDR_FRAMES, self.frames)]
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        registers = dict(writes)
        window = window_from_words([registers.get(ADDR_WINDOW + j, 0) for j in range(FRAME_POINTS // 2)])
        config_word = registers.get(ADDR_CONFIG, 0)
        return cls(
            window=window,
            a_nom=tuple(registers.get(ADDR_A_NOM[r], 0) & 0x1FFFF for r in (0, 1)),
            freq=tuple(registers.get(ADDR_FREQ[r], 0) & MASK32 for r in (0, 1)),
            phase0=tuple(registers.get(ADDR_PHASE0[r], 0) & MASK32 for r in (0, 1)),
            prod_shift=config_word & 0x1F,
            snap_accum=bool((config_word >> 8) & 1),
            frames=registers.get(ADDR_FRAMES, 4) & 0x1FFFF,
        )


# Detrending and window

def condition(beats, config, counts=None):
    """Turn a sweep's smp_data beats into the in_data words dealt to the slices."""
    beats = np.asarray(beats, dtype=np.uint64)
    beat_index = np.arange(len(beats), dtype=np.uint64)
    coefficient = np.asarray(config.window, dtype=np.int64)[beat_index.astype(np.int64) % FRAME_POINTS]
    words = np.zeros(len(beats), dtype=np.uint64)
    for receiver in (0, 1):
        sample = (beats >> np.uint64(32 * receiver)) & np.uint64(MASK32)
        in_phase = to_signed(sample.astype(np.int64), 16)
        quadrature = to_signed((sample >> np.uint64(16)).astype(np.int64), 16)
        magnitude, phase = cordic(in_phase, quadrature)

        # Amplitude less the nominal
        am = _sat_counted(magnitude - config.a_nom[receiver], 16, counts, "am")

        # Carrier ramp, loaded from beat 0
        start = (int(phase[0]) << 16) + config.phase0[receiver]
        ramp = (np.uint64(start & MASK32) + beat_index * np.uint64(config.freq[receiver])) & np.uint64(MASK32)
        pm = to_signed(phase - (ramp >> np.uint64(16)).astype(np.int64), 16)

        # Window
        am_windowed = _sat_counted(rne(am * coefficient, 15), 16, counts, "window")
        pm_windowed = _sat_counted(rne(pm * coefficient, 15), 16, counts, "window")
        packed = (am_windowed & 0xFFFF) | ((pm_windowed & 0xFFFF) << 16)
        words |= packed.astype(np.uint64) << np.uint64(32 * receiver)
    return words


# Slice

def slice_frames(words, shift, half_up=False, counts=None):
    """Per-frame products of in_data frames. words has shape (frames, 512)."""
    re0, im0, re1, im1 = unpack_words(words)
    z0 = fft512(re0, im0, half_up, counts)
    z1 = fft512(re1, im1, half_up, counts)
    am0, pm0 = separate(*z0, half_up, counts)
    am1, pm1 = separate(*z1, half_up, counts)
    return products(am0, pm0, am1, pm1, shift, counts)


def slice_run(words, shift, half_up=False, counts=None):
    """A slice over its frames of one sweep, the first overwriting.

    Returns (bank_re, bank_im, overflow) with banks of shape (4, 256).
    """
    words = np.asarray(words, dtype=np.uint64).reshape(-1, FRAME_POINTS)
    product_re, product_im, product_overflow = slice_frames(words, shift, half_up, counts)
    bank_re = product_re[0]
    bank_im = product_im[0]
    overflow = bool(product_overflow[0])
    for frame in range(1, len(words)):
        bank_re, bank_im, sum_overflow = accumulate(bank_re, bank_im, product_re[frame],
                                                    product_im[frame], counts)
        overflow = overflow or sum_overflow or bool(product_overflow[frame])
    return bank_re, bank_im, overflow


def bank_words(bank_re, bank_im):
    """Bank words {imag32, real32}, index p*256+k."""
    real = np.asarray(bank_re, dtype=np.int64).reshape(-1) & MASK32
    imag = np.asarray(bank_im, dtype=np.int64).reshape(-1) & MASK32
    return [int(r) | (int(i) << 32) for r, i in zip(real, imag)]


# Sweep and snapshot

def frames_valid(frames, slices=SLICES):
    """START takes FRAMES only as a multiple of the slice count up to 65536."""
    return frames % slices == 0 and slices <= frames <= 65536


def largest_safe_frames(shift, slices=SLICES):
    """Largest FRAMES whose banks no input can saturate at PROD_SHIFT shift.

    The largest product after the shift is 2^(31 - shift), and a bank part holds 2^shift - 1 of
    them, so FRAMES / slices must stay below 2^shift.
    """
    return min(65536, slices * ((1 << shift) - 1))


class Sweep:
    """One sweep: conditioning, dealing frames to slices, slice processing."""

    def __init__(self, config, half_up=False, slices=SLICES):
        if not frames_valid(config.frames, slices):
            raise ValueError(f"FRAMES {config.frames} is not a multiple of {slices} from {slices} to 65536")
        self.config = config
        self.half_up = half_up
        self.slices = slices
        self.counts = {}
        self.words = None
        self.bank_re = None
        self.bank_im = None
        self.overflow = [False] * slices
        self.overrun = [False] * slices

    def run(self, beats):
        beats = np.asarray(beats, dtype=np.uint64)
        expected = self.config.frames * FRAME_POINTS
        if len(beats) != expected:
            raise ValueError(f"sweep needs {expected} beats, got {len(beats)}")
        self.words = condition(beats, self.config, self.counts)
        frames = self.words.reshape(self.config.frames, FRAME_POINTS)
        self.bank_re = np.zeros((self.slices, PRODUCTS, BINS), dtype=np.int64)
        self.bank_im = np.zeros((self.slices, PRODUCTS, BINS), dtype=np.int64)
        for slice_index in range(self.slices):
            bank_re, bank_im, overflow = slice_run(frames[slice_index::self.slices], self.config.prod_shift,
                                                   self.half_up, self.counts)
            self.bank_re[slice_index] = bank_re
            self.bank_im[slice_index] = bank_im
            self.overflow[slice_index] = overflow
        return self

    def flags(self):
        overflow = sum(1 << s for s in range(self.slices) if self.overflow[s])
        overrun = sum(1 << s for s in range(self.slices) if self.overrun[s])
        return overflow | (overrun << 4)


class Snapshot:
    """The 64-bit snapshot, its valid flag and SNAP_FLAGS, across sweeps."""

    def __init__(self):
        self.real = np.zeros((PRODUCTS, BINS), dtype=np.uint64)
        self.imag = np.zeros((PRODUCTS, BINS), dtype=np.uint64)
        self.valid = False
        self.flags = 0

    def dump(self, sweep):
        accumulating = sweep.config.snap_accum and self.valid
        real = sweep.bank_re.sum(axis=0).astype(np.uint64)
        imag = sweep.bank_im.sum(axis=0).astype(np.uint64)
        if accumulating:
            real = real + self.real
            imag = imag + self.imag
            self.flags |= sweep.flags()
        else:
            self.flags = sweep.flags()
        self.real = real
        self.imag = imag
        self.valid = True
        return self

    def words(self):
        """Snapshot words {imag64, real64}, index p*256+k."""
        return [int(i) << 64 | int(r) for r, i in zip(self.real.reshape(-1), self.imag.reshape(-1))]

    def signed(self):
        """Real and imaginary parts as signed numbers, shape (4, 256)."""
        return self.real.view(np.int64).copy(), self.imag.view(np.int64).copy()


def run_sweeps(config, sweeps_beats, half_up=False, slices=SLICES):
    """Run consecutive sweeps from reset. Returns a list of (words, flags) after each dump."""
    snapshot = Snapshot()
    results = []
    for beats in sweeps_beats:
        sweep = Sweep(config, half_up, slices).run(beats)
        snapshot.dump(sweep)
        results.append((snapshot.words(), snapshot.flags))
    return results


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# Command line

def random_frame_words(rng, frames):
    """Slice input frames of mixed kinds: full scale, scaled noise and tones."""
    words = np.zeros((frames, FRAME_POINTS), dtype=np.uint64)
    n = np.arange(FRAME_POINTS)
    for frame in range(frames):
        kind = frame % 3 if frames > 1 else 0
        if kind == 0:
            parts = rng.integers(-32768, 32768, size=(4, FRAME_POINTS))
        elif kind == 1:
            scale = 1 << int(rng.integers(4, 15))
            parts = rng.integers(-scale, scale, size=(4, FRAME_POINTS))
        else:
            parts = []
            for _ in range(4):
                k = int(rng.integers(0, FRAME_POINTS))
                amplitude = float(rng.uniform(1000, 30000))
                tone = amplitude * np.cos(2 * np.pi * k * n / FRAME_POINTS + rng.uniform(0, 2 * np.pi))
                parts.append(np.round(tone + rng.normal(0, 50, FRAME_POINTS)))
            parts = np.clip(np.array(parts), -32768, 32767).astype(np.int64)
        words[frame] = pack_words(*parts)
    return words


def command_slice_vectors(args):
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    words = random_frame_words(rng, args.frames)
    bank_re, bank_im, overflow = slice_run(words, args.shift)
    options = f"--seed {args.seed} --frames {args.frames} --shift {args.shift}"
    header = f"Generated by model/xsp_model.py slice-vectors {options}. Do not edit."
    write_hex(os.path.join(args.out, "in.hex"), [int(w) for w in words.reshape(-1)], 16, header)
    write_hex(os.path.join(args.out, "tw.hex"), twiddle_words(), 8, header)
    write_hex(os.path.join(args.out, "bank.hex"), bank_words(bank_re, bank_im), 16, header)
    write_hex(os.path.join(args.out, "flags.hex"), [int(overflow)], 1, header)
    print(f"slice-vectors: {args.frames} frames, shift {args.shift}, overflow {int(overflow)}, written to {args.out}")
    return 0


def command_check(args):
    prefix = args.case
    source = args.stimulus or prefix
    for path in (source + ".cfg.hex", source + ".stim.hex", prefix + ".exp.hex", prefix + ".meta.hex"):
        if not os.path.exists(path):
            print(f"check: no {path}")
            return 1
    writes = read_hex(source + ".cfg.hex")
    if writes[-1] != 0xFFFFFFFFFFFF:
        print(f"check: {source}.cfg.hex has no sentinel")
        return 1
    config = Config.from_register_writes([(w >> 32, w & MASK32) for w in writes[:-1]])
    meta = read_hex(prefix + ".meta.hex")
    sweeps, frames = meta[0], meta[1]
    beats = np.array(read_hex(source + ".stim.hex"), dtype=np.uint64)
    expected = read_hex(prefix + ".exp.hex")
    per_sweep = frames * FRAME_POINTS
    if frames != config.frames or len(beats) != sweeps * per_sweep or len(expected) != sweeps * PRODUCTS * BINS:
        print(f"check: {prefix} file sizes do not match its meta data")
        return 1
    if not frames_valid(frames, args.slices):
        print(f"check: {prefix} has {frames} frames, which {args.slices} slices refuse")
        return 1
    results = run_sweeps(config, [beats[s * per_sweep:(s + 1) * per_sweep] for s in range(sweeps)],
                         slices=args.slices)
    failures = 0
    for sweep, (words, flags) in enumerate(results):
        block = expected[sweep * PRODUCTS * BINS:(sweep + 1) * PRODUCTS * BINS]
        mismatches = sum(1 for got, want in zip(words, block) if got != want)
        flag_ok = flags == meta[3 + sweep]
        print(f"check: {os.path.basename(prefix)} sweep {sweep}: {mismatches} word mismatches, "
              f"SNAP_FLAGS {flags:#04x} {'matches' if flag_ok else 'differs'}")
        failures += mismatches + (0 if flag_ok else 1)
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Francolin-XSP bit-exact reference model.")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser(
        "slice-vectors",
        help="write input, twiddle and expected bank files for one slice",
        description="Write slice-level vectors. DIR/in.hex holds the in_data words of every frame "
                    "(512 lines of 64 bits per frame, frames in order). DIR/tw.hex holds the 256 "
                    "twiddle words (real part in bits 15:0, imaginary part in bits 31:16). "
                    "DIR/bank.hex holds the 1024 bank words {imag32, real32} at index p*256+k "
                    "after all frames, the first frame overwriting the banks. DIR/flags.hex holds "
                    "the sticky overflow bit. Every file starts with one // comment line.")
    vectors.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    vectors.add_argument("--frames", type=int, default=2, help="frames fed to the slice (default 2)")
    vectors.add_argument("--shift", type=int, default=0, choices=range(32), metavar="S",
                         help="PROD_SHIFT, 0 to 31 (default 0)")
    vectors.add_argument("--out", required=True, metavar="DIR", help="output folder")
    vectors.set_defaults(handler=command_slice_vectors)

    check = commands.add_parser(
        "check",
        help="recompute a test case from its configuration and stimulus",
        description="Read NAME.cfg.hex, NAME.stim.hex and NAME.meta.hex, run the model and "
                    "compare the snapshot with NAME.exp.hex and SNAP_FLAGS with the meta data.")
    check.add_argument("case", metavar="NAME", help="case path without suffix (tests/cases/workload)")
    check.add_argument("--slices", type=int, default=SLICES, choices=(2, 4),
                       help=f"slice count of the design, 4 in xsp_top and 2 in xsp_duo (default {SLICES})")
    check.add_argument("--stimulus", metavar="SOURCE",
                       help="take the configuration and stimulus from SOURCE.cfg.hex and SOURCE.stim.hex, "
                            "for a case that reuses another's samples")
    check.set_defaults(handler=command_check)

    args = parser.parse_args(argv)
    if args.command == "slice-vectors" and args.frames < 1:
        parser.error("--frames must be at least 1")
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
