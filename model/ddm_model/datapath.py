# -----------------------------------------------------------------------------
# model/ddm_model/datapath.py: bit-exact data path
# -----------------------------------------------------------------------------

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from . import fft as fftmod
from .stimulus import TABLE_COS, TABLE_SIN, sm_value

MASK32 = 0xFFFFFFFF
SUBBLOCKS = 32
ACC_MAX = 32767
ACC_MIN = -32768
BIN_MAX = 0xFFFFFFFF


def nco_index(phase_init, freq, count):
    """Table index phase[31:28] for the samples 0..count-1 of a period whose first
    sample has phase phase_init (phase(n) = phase_init + n * freq mod 2^32)."""
    n = np.arange(count, dtype=np.uint64)
    phase = (np.uint64(phase_init & MASK32) + n * np.uint64(freq & MASK32)) & np.uint64(MASK32)
    return (phase >> np.uint64(28)).astype(np.int64)


def wipe(fe_i, fe_q, k):
    """Carrier wipe-off of sign-magnitude samples with NCO table indices k.

    w_i = I*cos + Q*sin, w_q = Q*cos - I*sin (doc/units.rst 3.3). Returns int64 arrays.
    """
    i = sm_value(fe_i)
    q = sm_value(fe_q)
    c = TABLE_COS[k]
    s = TABLE_SIN[k]
    return i * c + q * s, q * c - i * s


def correlate(w_i, w_q, code, sublen, lags):
    """Correlator dump values of one integration.

    w_i, w_q: wiped samples of the integration, length 32 * sublen, in sample order.
    code: replica values (+-1, +-3) of samples n0 - (lags - 1) .. n0 + 32*sublen - 1,
    where n0 is the integration's first sample; so code[lags - 1 + t - k] is c(n0 + t - k).
    Returns (x_i, x_q, clamped): int64 arrays of shape (lags, 32), the accumulator value
    of every lag and sub-block with sat16 at every addition, and True if any addition
    of the integration clamped.
    """
    total = SUBBLOCKS * sublen
    if len(w_i) != total or len(w_q) != total or len(code) != total + lags - 1:
        raise ValueError("correlate: inconsistent lengths")
    # cmat[t, k] = c(n0 + t - k)
    cmat = sliding_window_view(np.asarray(code, dtype=np.int32), lags)[:, ::-1]
    out = []
    clamped = False
    for w in (w_i, w_q):
        prod = (np.asarray(w, dtype=np.int32)[:, None] * cmat).reshape(SUBBLOCKS, sublen, lags)
        csum = np.cumsum(prod, axis=1, dtype=np.int32)
        over = (csum.max(axis=1) > ACC_MAX) | (csum.min(axis=1) < ACC_MIN)
        x = csum[:, -1, :].astype(np.int64)
        if over.any():
            clamped = True
            subs, lagk = np.nonzero(over)
            cols = prod[subs, :, lagk].astype(np.int64)
            acc = cols[:, 0].copy()
            for t in range(1, sublen):
                acc = np.clip(acc + cols[:, t], ACC_MIN, ACC_MAX)
            x[subs, lagk] = acc
        out.append(x.T.copy())
    return out[0], out[1], clamped


def correlate_reference(w_i, w_q, code, sublen, lags):
    """Direct per-sample loop of the same correlation, for the model's own tests."""
    x_i = np.zeros((lags, SUBBLOCKS), dtype=np.int64)
    x_q = np.zeros((lags, SUBBLOCKS), dtype=np.int64)
    clamped = False
    for k in range(lags):
        for s in range(SUBBLOCKS):
            ai = 0
            aq = 0
            for t in range(sublen):
                n = s * sublen + t
                c = int(code[lags - 1 + n - k])
                pi = int(w_i[n]) * c
                pq = int(w_q[n]) * c
                if t == 0:
                    ai = pi
                    aq = pq
                else:
                    si = ai + pi
                    sq = aq + pq
                    ai = min(max(si, ACC_MIN), ACC_MAX)
                    aq = min(max(sq, ACC_MIN), ACC_MAX)
                    if ai != si or aq != sq:
                        clamped = True
            x_i[k, s] = ai
            x_q[k, s] = aq
    return x_i, x_q, clamped


def doppler_power(x_i, x_q, pshift, per_lag=False):
    """FFT and power of every lag of one integration.

    x_i, x_q: (lags, 32) dump values in natural sub-block order.
    Returns (p, fft_sat): p is a (lags, 32) uint64 array of powers (bins 0..31),
    fft_sat is True if the FFT clamped in any lag; with per_lag, fft_sat is a bool
    array with one element a lag.
    """
    lags = x_i.shape[0]
    p = np.zeros((lags, SUBBLOCKS), dtype=np.uint64)
    sat = np.zeros(lags, dtype=bool)
    for k in range(lags):
        re, im, s = fftmod.fft32([int(v) for v in x_i[k]], [int(v) for v in x_q[k]])
        sat[k] = bool(s)
        p[k] = [fftmod.power(a, b, pshift) for a, b in zip(re, im)]
    if per_lag:
        return p, sat
    return p, bool(sat.any())


def accumulate(bins, p, first):
    """Noncoherent accumulation of one integration's powers.

    first: the integration is the first of its period (the bins are replaced).
    Returns (new_bins, bin_sat).
    """
    if first:
        return p.copy(), False
    s = bins + p
    sat = bool((s > BIN_MAX).any())
    return np.minimum(s, BIN_MAX), sat
