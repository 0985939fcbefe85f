#!/usr/bin/env python3
"""Bit-exact model of the power profile estimator arithmetic."""

import pathlib
import sys

from tables import sine_rom, twiddle_rom

SINE_ROM = sine_rom()
TWIDDLE_ROM = twiddle_rom()

FORWARD_SHIFTS = (1, 1, 1, 1, 1, 1, 1, 0)
INVERSE_SHIFTS = (1, 0, 1, 0, 1, 0, 1, 0)

TERM_BOUND = 1 << 38
LANE_BOUND = 1 << 45
BLOCK_BOUND = 1 << 46
ACC_BOUND = 1 << 61
MASK64 = (1 << 64) - 1

STREAM_NAMES = ("reference X", "reference Y", "residual X", "residual Y")


# HELPERS

def cr(v, n):
    """Convergent rounding of v / 2^n (round half to even)."""
    if n == 0:
        return v
    q = v >> n
    r = v - (q << n)
    half = 1 << (n - 1)
    if r > half:
        return q + 1
    if r == half:
        return q + (q & 1)
    return q


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bitrev8(p):
    return int(f"{p:08b}"[::-1], 2)


def check_complex(value, width, where):
    assert fits(value[0], width) and fits(value[1], width), \
        f"{where}: {value} does not fit {width}-bit I/Q"


# CAPTURE WORD

def widen(word):
    """Split one capture word into four 14-bit complex samples (I, Q)."""
    def field(low, width, shift):
        return signed(word >> low, width) << shift

    ref_x = (field(0, 6, 7), field(6, 6, 7))
    ref_y = (field(12, 6, 7), field(18, 6, 7))
    res_x = (field(24, 8, 5), field(32, 8, 5))
    res_y = (field(40, 8, 5), field(48, 8, 5))
    return ref_x, ref_y, res_x, res_y


# PHASE AND SINE TABLE

def phase(coef, b):
    """Sine table index u = theta[23:14] of bin b for coefficient coef."""
    f = b if b < 128 else b - 256
    theta = (coef * f * f) & 0xFFFFFF
    return theta >> 14


def sine(u):
    """(cos, sin) of the angle 2 pi (u + 0.5) / 1024, 12-bit signed."""
    quadrant = (u >> 8) & 3
    i = u & 0xFF
    low = SINE_ROM[i]
    high = SINE_ROM[255 - i]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


# TWIDDLE AND BUTTERFLY

def twiddle(k, inverse):
    """Twiddle (w_re, w_im) of index k; forward (C, -S), inverse (C, +S)."""
    cos, sin = TWIDDLE_ROM[k]
    return (cos, sin) if inverse else (cos, -sin)


def butterfly(a, b, w, sh, width=16):
    """Radix-2 butterfly; w=None is the exact unit twiddle of stage 1.

    Asserts that both results fit `width` bits (16 for the butterfly unit,
    14 for WORK writes and the correlator lanes).
    """
    if w is None:
        t_re, t_im = b
    else:
        t_re = cr(b[0] * w[0] - b[1] * w[1], 11)
        t_im = cr(b[0] * w[1] + b[1] * w[0], 11)
    x0 = (cr(a[0] + t_re, sh), cr(a[1] + t_im, sh))
    x1 = (cr(a[0] - t_re, sh), cr(a[1] - t_im, sh))
    limit = 1 << (width - 1)
    assert all(-limit <= v < limit for v in x0 + x1), \
        f"butterfly result {x0}, {x1} does not fit {width} bits (a={a}, b={b}, w={w}, sh={sh})"
    return x0, x1


def transform(positions, inverse, last_width, trace=None):
    """In-place 256-point DIT transform of one stream in bit-reversed order."""
    x = list(positions)
    shifts = INVERSE_SHIFTS if inverse else FORWARD_SHIFTS
    for stage in range(1, 9):
        h = 1 << (stage - 1)
        sh = shifts[stage - 1]
        width = last_width if stage == 8 else 14
        for g in range(0, 256, 2 * h):
            for j in range(h):
                w = None if stage == 1 else twiddle(j << (8 - stage), inverse)
                x[g + j], x[g + j + h] = butterfly(x[g + j], x[g + j + h], w, sh, width)
        if trace is not None:
            trace.append(list(x))
    return x


# FORWARD TRANSFORM

def forward(block_words):
    """SPEC of one block: 256 bins, each (ref X, ref Y, res X, res Y) 16-bit."""
    assert len(block_words) == 256, "a block has 256 capture words"
    samples = [widen(word) for word in block_words]
    outputs = []
    for stream in range(4):
        positions = [samples[bitrev8(p)][stream] for p in range(256)]
        outputs.append(transform(positions, inverse=False, last_width=16))
    return [tuple(outputs[stream][b] for stream in range(4)) for b in range(256)]


# ROTATION

def rotate(s, cos, sin):
    """Rotate one 16-bit SPEC field s = (I, Q); the result is 14-bit."""
    g = (cr(s[0] * cos - s[1] * sin, 12), cr(s[0] * sin + s[1] * cos, 12))
    check_complex(g, 14, "rotation")
    return g


def rotate_bin(bin_values, coef, b):
    cos, sin = sine(phase(coef, b))
    return tuple(rotate(s, cos, sin) for s in bin_values)


# INVERSE TRANSFORM

def inverse_streams(spec, coef):
    """Four time streams of 256 samples after rotation and inverse transform."""
    rotated = [rotate_bin(spec[b], coef, b) for b in range(256)]
    streams = []
    for stream in range(4):
        positions = [rotated[bitrev8(p)][stream] for p in range(256)]
        streams.append(transform(positions, inverse=True, last_width=14))
    return streams


# CORRELATION

def polarization_terms(ax, ay, rx, ry):
    """Terms conj(Rx) Tx and conj(Ry) Ty as ((re, im) of x, (re, im) of y), exact."""
    power = ax[0] * ax[0] + ax[1] * ax[1] + ay[0] * ay[0] + ay[1] * ay[1]
    power_rounded = cr(power, 8)
    terms = []
    for a, r in ((ax, rx), (ay, ry)):
        target = (cr(power_rounded * a[0], 10), cr(power_rounded * a[1], 10))
        terms.append((r[0] * target[0] + r[1] * target[1], r[0] * target[1] - r[1] * target[0]))
    return tuple(terms)


def corr_term(ax, ay, rx, ry):
    """Correlator term e = conj(Rx) Tx + conj(Ry) Ty, exact."""
    (x_re, x_im), (y_re, y_im) = polarization_terms(ax, ay, rx, ry)
    e_re = x_re + y_re
    e_im = x_im + y_im
    assert abs(e_re) <= TERM_BOUND and abs(e_im) <= TERM_BOUND, \
        f"correlator term ({e_re}, {e_im}) exceeds 2^38 (ax={ax}, ay={ay}, rx={rx}, ry={ry})"
    return e_re, e_im


def step_sum(streams, guard):
    """Lane sums ((lane0_re, lane0_im, lane1_re, lane1_im), (sum_re, sum_im))."""
    lanes = []
    for first in (0, 128):
        sum_re = sum_im = 0
        for t in range(first, first + 128):
            if guard <= t <= 255 - guard:
                e_re, e_im = corr_term(*(streams[stream][t] for stream in range(4)))
                sum_re += e_re
                sum_im += e_im
                assert abs(sum_re) <= LANE_BOUND and abs(sum_im) <= LANE_BOUND, \
                    f"lane running sum ({sum_re}, {sum_im}) exceeds 2^45 at t={t}"
        lanes += [sum_re, sum_im]
    block_re = lanes[0] + lanes[2]
    block_im = lanes[1] + lanes[3]
    assert abs(block_re) <= BLOCK_BOUND and abs(block_im) <= BLOCK_BOUND, \
        f"block sum ({block_re}, {block_im}) exceeds 2^46"
    return tuple(lanes), (block_re, block_im)


# RUNNING SUM IN THE ADDER

def prefix_add(a, b, width=48, stuck=None):
    """a + b modulo 2^width through the Kogge-Stone tree of ppe_prefix_adder.

    stuck = (level, position) holds the group propagate term that the tree
    merges at that level and position at 1, as a planted fault would.
    """
    levels = (width - 1).bit_length()
    generate = [(a >> i) & (b >> i) & 1 for i in range(width)]
    propagate = [((a ^ b) >> i) & 1 for i in range(width)]
    for level in range(levels):
        span = 1 << level
        generate = [generate[i] | (propagate[i] & generate[i - span]) if i >= span else generate[i]
                    for i in range(width)]
        merged = [propagate[i] & propagate[i - span] if i >= span else propagate[i] for i in range(width)]
        if stuck is not None and stuck[0] == level and stuck[1] >= span:
            merged[stuck[1]] = 1
        propagate = merged
    carries = sum(generate[i] << (i + 1) for i in range(width - 1))
    return (a ^ b ^ carries) & ((1 << width) - 1)


def running_sum(streams, guard, first, part, stuck=None, trace=None):
    """Lane sum of samples first to first + 127 as the correlator adds it.

    Each cycle the terms of both polarizations join the running sum in
    carry-save form, and the prefix adder resolves the two words. part 0 is
    the real sum and 1 the imaginary one. trace, if given, collects the
    adder's operands (a, b) of every counted sample.
    """
    mask = (1 << 48) - 1
    total = 0
    for t in range(first, first + 128):
        if not guard <= t <= 255 - guard:
            continue
        terms = polarization_terms(*(streams[stream][t] for stream in range(4)))
        x_term = terms[0][part] & mask
        y_term = terms[1][part] & mask
        a = total ^ x_term ^ y_term
        b = (((total & x_term) | (total & y_term) | (x_term & y_term)) << 1) & mask
        if trace is not None:
            trace.append((t, a, b))
        total = prefix_add(a, b, 48, stuck)
    return signed(total, 48)


def stopped_carry(a, b, low, high):
    """True if a + b generates a carry in bits low to high - 1 that stops in bits high to 2 high - low - 1.

    This is the carry that a group propagate term of those upper bits, stuck
    at 1, lets through.
    """
    def group(first, last):
        generate = 0
        propagate = 1
        for i in range(first, last + 1):
            bit_a = (a >> i) & 1
            bit_b = (b >> i) & 1
            generate = (bit_a & bit_b) | ((bit_a ^ bit_b) & generate)
            propagate &= bit_a ^ bit_b
        return generate, propagate

    size = high - low
    lower_generate, _ = group(low, high - 1)
    upper_generate, upper_propagate = group(high, high + size - 1)
    return bool(lower_generate and not upper_propagate and not upper_generate)


# RUN

def coefficient(cfg, step):
    return (cfg["phase_start"] + step * cfg["phase_step"]) & 0xFFFFFF


def acc_address(step, imaginary):
    """ACC address {step[6], imaginary, step[5:0]} of a step's real or imaginary sum."""
    return ((step >> 6) << 7) | (imaginary << 6) | (step & 63)


def acc_words(header_word):
    """ACC words of a case from word 6 of its header, where 0 stands for 128."""
    return header_word or 128


def run(cfg, words, observer=None, capacity=64):
    """ACC after a run as {address: unsigned 64-bit value}, written addresses only.

    capacity is the largest NUM_STEPS of the design, 64 or 128, with ACC
    twice as many words.
    """
    num_steps = cfg["num_steps"]
    num_blocks = cfg["num_blocks"]
    assert capacity in (64, 128), "step capacity is 64 or 128"
    assert 1 <= num_steps <= capacity and 1 <= num_blocks <= 32768, "configuration out of range"
    assert len(words) >= 256 * num_blocks, "not enough capture words"
    acc = {}
    for block in range(num_blocks):
        spec = forward(words[256 * block:256 * (block + 1)])
        if observer is not None:
            observer("spec", block, None, spec)
        for step in range(num_steps):
            coef = coefficient(cfg, step)
            streams = inverse_streams(spec, coef)
            lanes, (sum_re, sum_im) = step_sum(streams, cfg["guard"])
            if observer is not None:
                observer("step", block, step, (coef, lanes, (sum_re, sum_im)))
            for address, value in ((acc_address(step, 0), sum_re), (acc_address(step, 1), sum_im)):
                total = value if block == 0 else acc[address] + value
                assert abs(total) <= ACC_BOUND, f"ACC[{address}] = {total} exceeds 2^61"
                acc[address] = total
    return {address: value & MASK64 for address, value in sorted(acc.items())}


# MEMORY WORDS

def pack_complex(value, width):
    mask = (1 << width) - 1
    check_complex(value, width, "packing")
    return (value[0] & mask) | ((value[1] & mask) << width)


def spec_word(bin_values):
    """128-bit SPEC word of one bin: ref X, ref Y, res X, res Y from bit 0."""
    word = 0
    for stream, value in enumerate(bin_values):
        word |= pack_complex(value, 16) << (32 * stream)
    return word


def work_word(even, odd):
    """64-bit WORK word of positions 2i (even) and 2i + 1 (odd)."""
    return pack_complex(even, 14) | (pack_complex(odd, 14) << 28)


def work_image(positions):
    """128 WORK words of one stream held in 256 positions."""
    return [work_word(positions[2 * i], positions[2 * i + 1]) for i in range(128)]


def rot_word(values):
    """112-bit rotator output word: four 14-bit {Q, I} samples in SPEC order."""
    word = 0
    for stream, value in enumerate(values):
        word |= pack_complex(value, 14) << (28 * stream)
    return word


def unpack_spec_word(word):
    return tuple((signed(word >> (32 * s), 16), signed(word >> (32 * s + 16), 16)) for s in range(4))


# CASE FILES

def read_case(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    cfg = {
        "num_steps": words[0],
        "num_blocks": words[1],
        "guard": words[2],
        "phase_start": words[3],
        "phase_step": words[4],
        "step_gap": words[5],
    }
    length = acc_words(words[6])
    expected = words[8:8 + length]
    capture = words[8 + length:8 + length + 256 * cfg["num_blocks"]]
    return cfg, expected, capture


def dump(case_path, out_dir):
    cfg, expected, capture = read_case(case_path)
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    step_lines = ["block step coefficient lane0_re lane0_im lane1_re lane1_im sum_re sum_im"]
    spec_by_block = {}

    def observer(kind, block, step, data):
        if kind == "spec":
            spec_by_block[block] = data
            lines = [f"{spec_word(values):032x}" for values in data]
            (out / f"spec_block{block}.hex").write_text("\n".join(lines) + "\n")
            return
        coef, lanes, sums = data
        step_lines.append(f"{block} {step} {coef:06x} " + " ".join(str(v) for v in lanes + sums))
        spec = spec_by_block[block]
        rotated = [rotate_bin(spec[b], coef, b) for b in range(256)]
        streams = inverse_streams(spec, coef)
        name = f"block{block}_step{step}"
        (out / f"rot_{name}.hex").write_text("".join(f"{rot_word(v):028x}\n" for v in rotated))
        (out / f"time_{name}.hex").write_text(
            "".join(f"{rot_word(tuple(streams[s][t] for s in range(4))):028x}\n" for t in range(256)))

    acc = run(cfg, capture, observer, capacity=len(expected) // 2)
    (out / "steps.txt").write_text("\n".join(step_lines) + "\n")
    words = [acc.get(address, 0) for address in range(len(expected))]
    (out / "acc.hex").write_text("".join(f"{value:016x}\n" for value in words))
    mismatches = [a for a in range(len(expected)) if a in acc and words[a] != expected[a]]
    print(f"{case_path}: {len(mismatches)} ACC mismatches against the case file")
    return 1 if mismatches else 0


def main(argv):
    if len(argv) == 4 and argv[1] == "dump":
        return dump(argv[2], argv[3])
    print("usage: ppe_model.py dump CASE.hex OUTDIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
