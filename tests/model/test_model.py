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
