#!/usr/bin/env python3
"""Write the bench case files tests/cases/*.hex from the model."""

import pathlib
import random
import sys

import ppe_model

SEED = 20240601
TOTAL_WORDS = 1160
QAM_LEVELS = (-27, -9, 9, 27)

# name: (num_steps, num_blocks, guard, step capacity of the design)
# The cases share one generator, so a new case goes at the end.
CASES = {
    "workload": (16, 2, 8, 64),
    "steps64": (64, 1, 0, 64),
    "steps1": (1, 1, 127, 64),
    "fullscale": (4, 2, 0, 64),
    "small": (2, 1, 4, 64),
    "blocks4": (3, 4, 16, 64),
    "steps128": (128, 2, 8, 128),
    "quadrature": (4, 1, 0, 64),
}

# Samples of u_corr1, and the propagate term of bits 22 to 25 of its adder tree (merge level 1, bit 25)
SECOND_LANE_FIRST = 128
CARRY_LOW = 18
CARRY_HIGH = 22
STUCK_PROPAGATE = (1, 25)
QUADRATURE_GAIN = 4
QUADRATURE_TRIES = 40


def capture_word(ref_x, ref_y, res_x, res_y, reserved=0):
    fields = (
        (ref_x[0], 0, 6), (ref_x[1], 6, 6), (ref_y[0], 12, 6), (ref_y[1], 18, 6),
        (res_x[0], 24, 8), (res_x[1], 32, 8), (res_y[0], 40, 8), (res_y[1], 48, 8),
    )
    word = (reserved & 0xFF) << 56
    for value, low, width in fields:
        word |= (value & ((1 << width) - 1)) << low
    return word


# RANDOM BLOCKS

def residual_component(rng):
    return sum(rng.randint(-20, 20) for _ in range(4))


def random_block(rng):
    words = []
    for _ in range(256):
        ref_x = (rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS))
        ref_y = (rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS))
        res_x = (residual_component(rng), residual_component(rng))
        res_y = (residual_component(rng), residual_component(rng))
        words.append(capture_word(ref_x, ref_y, res_x, res_y, rng.getrandbits(8)))
    return words


# FULL-SCALE BLOCKS

def corner(quadrant, low, high):
    """Corner of the grid at phase pi/4 + quadrant * pi/2."""
    return ((high, high), (low, high), (low, low), (high, low))[quadrant % 4]


def chirp_corners(sign, low, high):
    """Corners that the rotation of coefficient sign * 2^15 compresses into t = 0.

    The rotation multiplies bin b by exp(sign j pi b^2 / 256), so the input
    follows exp(sign j pi (t^2 - 64) / 256), rounded to the nearest corner.
    """
    values = []
    for t in range(256):
        angle = (sign * (t * t - 64) - 64) % 512  # units of pi / 256, relative to the first corner
        values.append(corner(((angle + 64) // 128) % 4, low, high))
    return values


def fullscale_blocks(rng):
    # block 0: reference X and residual X compress at step 0, the Y streams at step 1
    ref_x = chirp_corners(1, -32, 31)
    ref_y = chirp_corners(-1, -32, 31)
    res_x = chirp_corners(1, -128, 127)
    res_y = chirp_corners(-1, -128, 127)
    first = [capture_word(ref_x[t], ref_y[t], res_x[t], res_y[t], 0xFF) for t in range(256)]

    # block 1: constant, quarter-rate tone, half-rate tone and random extremes
    second = []
    for t in range(256):
        ref_x = (-32, -32)
        ref_y = corner(2 + t, -32, 31)
        res_x = (-128, -128) if t % 2 == 0 else (127, 127)
        res_y = (rng.choice((-128, 127)), rng.choice((-128, 127)))
        second.append(capture_word(ref_x, ref_y, res_x, res_y, 0xFF))
    return first + second


# QUADRATURE BLOCK

def quadrature_block(rng):
    """Residual X a quarter turn behind reference X, residual Y a quarter turn ahead of reference Y.

    The imaginary term of X is then positive and that of Y negative and about
    four times larger, so u_corr1 adds words of both signs in every cycle
    while its imaginary sum falls through -2^21 towards -2^22.
    """
    def turned(value, gain):
        return (gain * value[1] + rng.randint(-8, 8), -gain * value[0] + rng.randint(-8, 8))

    words = []
    for _ in range(256):
        ref_x = (rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS))
        ref_y = (rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS))
        res_x = turned(ref_x, 1)
        res_y = turned(ref_y, -QUADRATURE_GAIN)
        words.append(capture_word(ref_x, ref_y, res_x, res_y, rng.getrandbits(8)))
    return words


def first_fault(streams, guard):
    """Operands (t, a, b) of the first addition of u_corr1's imaginary sum that the stuck term changes.

    Up to that addition the faulty sum runs as the clean one. Returns None if
    the clean and the faulty sum end equal.
    """
    trace = []
    clean = ppe_model.running_sum(streams, guard, SECOND_LANE_FIRST, 1, trace=trace)
    planted = ppe_model.running_sum(streams, guard, SECOND_LANE_FIRST, 1, STUCK_PROPAGATE)
    if planted == clean:
        return None
    for t, a, b in trace:
        if ppe_model.prefix_add(a, b, 48, STUCK_PROPAGATE) != ppe_model.prefix_add(a, b, 48):
            return t, a, b
    return None


def carry_stops_in_every_step(cfg, capture):
    """True if every step's imaginary ACC word shows the stuck term through a stopped carry.

    In each step the first addition that the fault changes must have a carry
    generated in bits 18 to 21 that stops in bits 22 to 25, and the step's
    sum must end different.
    """
    spec = ppe_model.forward(capture)
    for step in range(cfg["num_steps"]):
        streams = ppe_model.inverse_streams(spec, ppe_model.coefficient(cfg, step))
        fault = first_fault(streams, cfg["guard"])
        if fault is None or not ppe_model.stopped_carry(fault[1], fault[2], CARRY_LOW, CARRY_HIGH):
            return False
    return True


# CASE FILE

def case_config(name, rng):
    num_steps, num_blocks, guard, _ = CASES[name]
    cfg = {"num_steps": num_steps, "num_blocks": num_blocks, "guard": guard, "step_gap": 0}
    if name == "fullscale":
        cfg["phase_start"] = 1 << 15
        cfg["phase_step"] = (1 << 24) - (1 << 16)
        return cfg, fullscale_blocks(rng)
    if name == "quadrature":
        for _ in range(QUADRATURE_TRIES):
            cfg["phase_start"] = rng.getrandbits(24)
            cfg["phase_step"] = rng.getrandbits(24)
            capture = quadrature_block(rng)
            if carry_stops_in_every_step(cfg, capture):
                return cfg, capture
        raise RuntimeError(f"no quadrature block in {QUADRATURE_TRIES} tries stops a carry in bits 22 to 25")
    cfg["phase_start"] = rng.getrandbits(24)
    cfg["phase_step"] = rng.getrandbits(24)
    return cfg, [word for _ in range(num_blocks) for word in random_block(rng)]


def make_case(name, rng):
    num_steps, num_blocks, guard, capacity = CASES[name]
    cfg, capture = case_config(name, rng)
    acc = ppe_model.run(cfg, capture, capacity=capacity)

    # Word 6 gives the ACC length, with 0 kept for the 128 words of 64 steps
    length = 2 * capacity
    header = [num_steps, num_blocks, guard, cfg["phase_start"], cfg["phase_step"], 0,
              0 if length == 128 else length, 0]
    expected = [acc.get(address, 0) for address in range(length)]
    words = header + expected + capture
    assert len(words) <= TOTAL_WORDS, f"case {name} takes {len(words)} words"
    words += [0] * (TOTAL_WORDS - len(words))
    title = f"// {name}: NUM_STEPS {num_steps}, NUM_BLOCKS {num_blocks}, GUARD {guard}"
    if length != 128:
        title += f", ACC {length} words"
    lines = ["// Generated by model/gen_cases.py; do not edit.", title]
    lines += [f"{word:016x}" for word in words]
    return "\n".join(lines) + "\n"


def main(argv):
    out = pathlib.Path(argv[1]) if len(argv) > 1 else pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    for name in CASES:
        (out / f"{name}.hex").write_text(make_case(name, rng))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
