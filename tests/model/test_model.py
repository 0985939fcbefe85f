import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import ppe_model  # noqa: E402

FORWARD_TOLERANCE = 6.0  # LSB of SPEC, complex magnitude
ROUND_TRIP_TOLERANCE = 8.0  # LSB of the inverse output, complex magnitude


def block(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(64) for _ in range(256)]


def samples(words):
    return np.array([[complex(*value) for value in ppe_model.widen(word)] for word in words])


def test_forward_matches_fft():
    words = block(1)
    spec = ppe_model.forward(words)
    got = np.array([[complex(*value) for value in bin_values] for bin_values in spec])
    expected = np.fft.fft(samples(words), axis=0) / 128
    assert np.max(np.abs(got - expected)) <= FORWARD_TOLERANCE


def test_round_trip_divides_by_16():
    words = block(2)
    streams = ppe_model.inverse_streams(ppe_model.forward(words), 0)
    got = np.array([[complex(*streams[stream][t]) for stream in range(4)] for t in range(256)])
    assert np.max(np.abs(got - samples(words) / 16)) <= ROUND_TRIP_TOLERANCE


def test_correlator_bound_fails_on_bad_input():
    too_large = (-30000, -30000)
    with pytest.raises(AssertionError, match="correlator term"):
        ppe_model.corr_term(too_large, too_large, too_large, too_large)
    ppe_model.corr_term((-8192, -8192), (-8192, -8192), (-8192, -8192), (-8192, -8192))


def test_field_width_fails_on_bad_input():
    # a flat spectrum at half of the SPEC range rotates to 14 bits but overflows WORK in stage 2
    spec = [((16000, 0),) * 4] * 256
    with pytest.raises(AssertionError, match="does not fit 14 bits"):
        ppe_model.inverse_streams(spec, 0)


def test_cases_are_current(tmp_path):
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    for name in gen_cases.CASES:
        committed = (ROOT / "tests" / "cases" / f"{name}.hex").read_text()
        assert (tmp_path / f"{name}.hex").read_text() == committed, f"{name}.hex is stale"


def test_prefix_adder_adds():
    rng = random.Random(3)
    for width in (32, 33, 48):
        for _ in range(300):
            a = rng.getrandbits(width)
            b = rng.getrandbits(width)
            assert ppe_model.prefix_add(a, b, width) == (a + b) % (1 << width)


def test_stuck_propagate_changes_exactly_the_stopped_carries():
    # the stuck term passes the carry into bit 22 through bits 22 to 25 as if they all propagated
    rng = random.Random(4)
    low = (1 << 22) - 1
    seen = 0
    for _ in range(3000):
        a = rng.getrandbits(48)
        b = rng.getrandbits(48)
        carry_in = ((a & low) + (b & low)) >> 22
        upper_a = (a >> 22) & 0xF
        upper_b = (b >> 22) & 0xF
        stops = carry_in and upper_a + upper_b + 1 < 16
        changed = ppe_model.prefix_add(a, b, 48, gen_cases.STUCK_PROPAGATE) != (a + b) % (1 << 48)
        assert changed == bool(stops)
        seen += changed
    assert seen > 100

    # a carry generated in bit 21 and stopped in bit 22
    a = (1 << 21) | (0b0110 << 23)
    b = (1 << 21) | (0b0001 << 23)
    assert ppe_model.stopped_carry(a, b, 18, 22)
    assert ppe_model.prefix_add(a, b, 48, gen_cases.STUCK_PROPAGATE) != a + b
    assert not ppe_model.stopped_carry(a, b | (1 << 22), 18, 22)


def test_running_sum_matches_lane_sums():
    cfg, _, capture = ppe_model.read_case(ROOT / "tests" / "cases" / "small.hex")
    spec = ppe_model.forward(capture[:256])
    streams = ppe_model.inverse_streams(spec, ppe_model.coefficient(cfg, 1))
    lanes, _ = ppe_model.step_sum(streams, cfg["guard"])
    got = [ppe_model.running_sum(streams, cfg["guard"], first, part) for first in (0, 128) for part in (0, 1)]
    assert tuple(got) == lanes


def test_quadrature_case_stops_a_carry():
    cfg, expected, capture = ppe_model.read_case(ROOT / "tests" / "cases" / "quadrature.hex")
    assert gen_cases.carry_stops_in_every_step(cfg, capture)
    spec = ppe_model.forward(capture)
    for step in range(cfg["num_steps"]):
        streams = ppe_model.inverse_streams(spec, ppe_model.coefficient(cfg, step))
        lanes, _ = ppe_model.step_sum(streams, cfg["guard"])
        planted = ppe_model.running_sum(streams, cfg["guard"], 128, 1, gen_cases.STUCK_PROPAGATE)
        assert expected[ppe_model.acc_address(step, 1)] == (lanes[1] + lanes[3]) & ppe_model.MASK64
        assert expected[ppe_model.acc_address(step, 1)] != (lanes[1] + planted) & ppe_model.MASK64


def test_stopped_carry_search_fails_on_bad_input():
    # in the workload case the imaginary sums stay far below 2^22
    cfg, _, capture = ppe_model.read_case(ROOT / "tests" / "cases" / "workload.hex")
    assert not gen_cases.carry_stops_in_every_step(cfg, capture[:256])


def test_acc_map_and_capacity():
    for step in range(128):
        real, imaginary = (step, 64 + step) if step < 64 else (128 + step - 64, 192 + step - 64)
        assert ppe_model.acc_address(step, 0) == real
        assert ppe_model.acc_address(step, 1) == imaginary
    words = [0] * 256
    with pytest.raises(AssertionError, match="configuration out of range"):
        ppe_model.run({"num_steps": 65, "num_blocks": 1, "guard": 0, "phase_start": 0, "phase_step": 0}, words)
    with pytest.raises(AssertionError, match="configuration out of range"):
        ppe_model.run({"num_steps": 129, "num_blocks": 1, "guard": 0, "phase_start": 0, "phase_step": 0}, words,
                      capacity=128)


def test_case_layout():
    for name, (num_steps, num_blocks, _, capacity) in gen_cases.CASES.items():
        lines = [line for line in (ROOT / "tests" / "cases" / f"{name}.hex").read_text().splitlines()
                 if not line.startswith("//")]
        assert len(lines) == gen_cases.TOTAL_WORDS
        assert int(lines[6], 16) == (0 if capacity == 64 else 2 * capacity)
        cfg, expected, capture = ppe_model.read_case(ROOT / "tests" / "cases" / f"{name}.hex")
        assert len(expected) == 2 * capacity and len(capture) == 256 * num_blocks
        assert cfg["num_steps"] == num_steps
        written = {ppe_model.acc_address(step, part) for step in range(num_steps) for part in (0, 1)}
        assert all(expected[address] == 0 for address in range(len(expected)) if address not in written)
    _, expected, _ = ppe_model.read_case(ROOT / "tests" / "cases" / "steps128.hex")
    assert expected[128] != 0 and expected[255] != 0
