# -----------------------------------------------------------------------------
# tests/test_fft_model.py: FFT and power model against numpy
# -----------------------------------------------------------------------------

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ddm_model import fft as model  # noqa: E402

SCALE = 1 << model.COEF_BITS


def _exact_twiddle(t):
    angle = 2.0 * math.pi * model.twiddle_exponent(t) / model.N
    return complex(math.cos(angle), -math.sin(angle))


D = max(abs(abs(complex(*w)) / SCALE - 1.0) for w in model.TWIDDLE)
E8 = math.sqrt(2.0) * abs(model.C8 / SCALE - 1.0 / math.sqrt(2.0))
EW = max(abs(complex(*model.TWIDDLE[t]) / SCALE - _exact_twiddle(t)) for t in range(model.N))


def error_bound(m):
    return (1.0 + D) ** 2 * (7.0 * math.sqrt(2.0) / 2.0 + (m + 8.0) * (E8 + EW))


def _reference(x_re, x_im):
    return np.fft.fft(np.array(x_re, dtype=float) + 1j * np.array(x_im, dtype=float)) / 32.0


def _error(x_re, x_im):
    out_re, out_im, sat = model.fft32(x_re, x_im)
    got = np.array(out_re, dtype=float) + 1j * np.array(out_im, dtype=float)
    return float(np.max(np.abs(got - _reference(x_re, x_im)))), sat


def test_constants_match_the_document():
    assert model.C8 == 11585
    assert D < 2.06e-5
    assert E8 < 2.06e-5
    assert EW < 3.09e-5
    assert error_bound(32768 * math.sqrt(2.0)) < 7.33


def test_coefficient_table():
    # Spot values of doc/fft.rst, and the formula at every position.
    assert model.TWIDDLE[0] == (16384, 0)
    assert model.TWIDDLE[12] == (0, -16384)
    assert model.TWIDDLE[17] == (16069, -3196)
    assert model.TWIDDLE[31] == (-9102, 13623)
    for t in range(32):
        w = _exact_twiddle(t) * SCALE
        assert model.TWIDDLE[t] == (math.floor(w.real + 0.5), math.floor(w.imag + 0.5))
        # No coefficient lies near a half, so the rounding is unambiguous.
        for v in (w.real, w.imag):
            assert abs(v - math.floor(v) - 0.5) > 1e-3


def test_bitrev():
    assert [model.bitrev(t, 5) for t in range(8)] == [0, 16, 8, 24, 4, 20, 12, 28]
    assert sorted(model.bitrev(t, 5) for t in range(32)) == list(range(32))


@pytest.mark.parametrize("amplitude", [1, 100, 4000, 16000, 23170])
def test_random_frames_within_bound(amplitude):
    rng = np.random.default_rng(amplitude)
    worst = 0.0
    for _ in range(400):
        x_re = [int(v) for v in rng.integers(-amplitude, amplitude + 1, 32)]
        x_im = [int(v) for v in rng.integers(-amplitude, amplitude + 1, 32)]
        err, sat = _error(x_re, x_im)
        m = max(math.hypot(a, b) for a, b in zip(x_re, x_im))
        assert sat == 0
        assert err <= error_bound(m)
        worst = max(worst, err)
    assert worst < error_bound(amplitude * math.sqrt(2.0))


def test_full_scale_frames_within_bound_unless_clamped():
    rng = np.random.default_rng(7)
    unclamped = 0
    for _ in range(2000):
        x_re = [int(v) for v in rng.integers(-32768, 32768, 32)]
        x_im = [int(v) for v in rng.integers(-32768, 32768, 32)]
        err, sat = _error(x_re, x_im)
        if sat:
            continue
        unclamped += 1
        m = max(math.hypot(a, b) for a, b in zip(x_re, x_im))
        assert err <= error_bound(m)
    assert unclamped > 1000


def test_clamp_is_reported():
    # Sub-blocks 0..15 at 32767 and 16..31 at -32768: stage 1 pairs sub-block s
    # with s + 16, and its difference (32767 + 32768 + 1) >> 1 = 32768 clamps at
    # the first pair, whose second operand has time position 1.
    x_re = [32767 if s < 16 else -32768 for s in range(32)]
    x_im = [0] * 32
    trace = model.fft32_trace(x_re, x_im)
    assert trace["sat"] == 1
    assert ("stage1", 1) in trace["clamp_events"]
    _, _, sat = model.fft32([0] * 32, [0] * 32)
    assert sat == 0


@pytest.mark.parametrize("k0", range(32))
def test_single_tone_lands_in_its_bin(k0):
    amplitude = 20000.0
    x_re = [int(round(amplitude * math.cos(2 * math.pi * k0 * s / 32))) for s in range(32)]
    x_im = [int(round(amplitude * math.sin(2 * math.pi * k0 * s / 32))) for s in range(32)]
    out_re, out_im, sat = model.fft32(x_re, x_im)
    assert sat == 0
    powers = [model.power(a, b, 0) for a, b in zip(out_re, out_im)]
    assert max(range(32), key=lambda k: powers[k]) == k0
    assert abs(complex(out_re[k0], out_im[k0]) - amplitude) <= error_bound(amplitude) + 1.0
    for k in range(32):
        if k != k0:
            assert math.hypot(out_re[k], out_im[k]) <= error_bound(amplitude) + 1.0


def test_power():
    assert model.power(-32768, -32768, 0) == 1 << 31
    assert model.power(32767, -32768, 0) == 32767 * 32767 + 32768 * 32768
    assert model.power(3, 4, 0) == 25
    assert model.power(3, 4, 2) == 6
    assert model.power(-32768, -32768, 31) == 1
    assert model.power(1, 1, 31) == 0
    with pytest.raises(ValueError):
        model.power(1, 1, 32)


def test_input_checks():
    with pytest.raises(ValueError):
        model.fft32([0] * 31, [0] * 32)
    with pytest.raises(ValueError):
        model.fft32([32768] + [0] * 31, [0] * 32)
