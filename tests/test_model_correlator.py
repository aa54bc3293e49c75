# -----------------------------------------------------------------------------
# tests/test_model_correlator.py: correlator against a per-sample loop
# -----------------------------------------------------------------------------

import time

import numpy as np

from ddm_model import datapath, stimulus


def _random_case(rng, sublen, lags, scale=1):
    total = 32 * sublen
    fe_i = rng.integers(0, 4, total)
    fe_q = rng.integers(0, 4, total)
    k = rng.integers(0, 16, total)
    w_i, w_q = datapath.wipe(fe_i, fe_q, k)
    code = stimulus.sm_value(rng.integers(0, 4, total + lags - 1))
    return w_i * scale, w_q * scale, code


def test_correlator_matches_loop():
    rng = np.random.default_rng(1)
    w_i, w_q, code = _random_case(rng, 6, 9)
    a = datapath.correlate(w_i, w_q, code, 6, 9)
    b = datapath.correlate_reference(w_i, w_q, code, 6, 9)
    assert np.array_equal(a[0], b[0])
    assert np.array_equal(a[1], b[1])
    assert a[2] == b[2] is False


def test_correlator_clamps_at_every_addition():
    # Products of up to 36 * 2000: sums leave 16 bits and come back, so clamping at
    # every addition differs from clamping the final sum.
    rng = np.random.default_rng(2)
    w_i, w_q, code = _random_case(rng, 8, 5, scale=2000)
    a = datapath.correlate(w_i, w_q, code, 8, 5)
    b = datapath.correlate_reference(w_i, w_q, code, 8, 5)
    assert a[2] is True and b[2] is True
    assert np.array_equal(a[0], b[0])
    assert np.array_equal(a[1], b[1])
    # Clamping only the final sum would give another result somewhere.
    total = 32 * 8
    cm = np.lib.stride_tricks.sliding_window_view(code, 5)[:, ::-1]
    plain = np.clip((w_i[:, None] * cm).reshape(32, 8, 5).sum(axis=1), -32768, 32767).T
    assert not np.array_equal(plain, a[0])
    assert total == len(w_i)


def test_wipe_table():
    # I = 3, Q = 1 at k = 0 (cos 3, sin 1): w = (3 + j)(3 - j) = 10 + 0j.
    w_i, w_q = datapath.wipe(np.array([1]), np.array([0]), np.array([0]))
    assert (int(w_i[0]), int(w_q[0])) == (10, 0)
    # |w| <= 12 for every sample and table entry (5 bits hold it).
    codes = np.arange(4)
    fi, fq, k = np.meshgrid(codes, codes, np.arange(16))
    w_i, w_q = datapath.wipe(fi.ravel(), fq.ravel(), k.ravel())
    assert np.abs(w_i).max() <= 12 and np.abs(w_q).max() <= 12


def test_longest_subblock_takes_seconds():
    rng = np.random.default_rng(3)
    t0 = time.time()
    w_i, w_q, code = _random_case(rng, 4096, 64)
    x_i, x_q, sat = datapath.correlate(w_i, w_q, code, 4096, 64)
    p, fsat = datapath.doppler_power(x_i, x_q, 0)
    assert p.shape == (64, 32)
    assert time.time() - t0 < 20.0
