# -----------------------------------------------------------------------------
# model/ddm_model/fft.py: bit-exact FFT and power arithmetic
# -----------------------------------------------------------------------------

import math

N = 32
"""Points of the transform."""

COEF_BITS = 14
"""F: fraction bits of every twiddle coefficient (1.0 is 2**14)."""

C8 = 11585
"""round(2**14 / sqrt(2)): the constant of the 45 degree rotation (W8)."""

LATENCY = 41
"""ddm_fft: enabled cycles from a frame's first input sample to its bin 0."""

POWER_LATENCY = 2
"""ddm_power: enabled cycles from an input sample to its power value."""

_HALF = 1 << (COEF_BITS - 1)
_MAX16 = 32767
_MIN16 = -32768


def bitrev(value, bits):
    """Reverse the lowest `bits` bits of `value`."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def _round_coef(x):
    """floor(x + 1/2): the coefficient rounding of doc/fft.rst."""
    return int(math.floor(x + 0.5))


def twiddle_exponent(t):
    """Exponent e of the general twiddle W32**e applied at time position t."""
    return bitrev(t >> 3, 2) * (t & 7)


def twiddle_coefficient(t):
    """(wr, wi) of the general twiddle at time position t (0..31)."""
    angle = 2.0 * math.pi * twiddle_exponent(t) / N
    wr = _round_coef((1 << COEF_BITS) * math.cos(angle))
    wi = _round_coef(-(1 << COEF_BITS) * math.sin(angle))
    return wr, wi


TWIDDLE = [twiddle_coefficient(t) for t in range(N)]
"""The coefficient table, indexed by time position at the multiplier."""


def sat16(value):
    """Clamp to [-32768, 32767]; returns (clamped value, 1 if clamped else 0)."""
    if value > _MAX16:
        return _MAX16, 1
    if value < _MIN16:
        return _MIN16, 1
    return value, 0


def _halve(value):
    """Butterfly scaling: (value + 1) >> 1 (round half up), then sat16."""
    return sat16((value + 1) >> 1)


def butterfly(a, b, minus_j):
    """One radix-2 butterfly with scaling by 1/2.

    a and b are (re, im) tuples; if minus_j is true the second operand is first
    rotated by -j exactly (b' = (b_im, -b_re)). Returns (sum, difference, clamps)
    with sum = sat16((a + b' + 1) >> 1) and difference = sat16((a - b' + 1) >> 1)
    per component.
    """
    if minus_j:
        b_re = b[1]
        b_im = -b[0]
    else:
        b_re = b[0]
        b_im = b[1]
    s_re, c0 = _halve(a[0] + b_re)
    s_im, c1 = _halve(a[1] + b_im)
    d_re, c2 = _halve(a[0] - b_re)
    d_im, c3 = _halve(a[1] - b_im)
    return (s_re, s_im), (d_re, d_im), c0 | c1 | c2 | c3


def rotate_w8(x):
    """Multiplication by W8 = (1 - j) / sqrt(2) with the constant C8.

    re = sat16(((x_re + x_im) * C8 + 2**13) >> 14)
    im = sat16(((x_im - x_re) * C8 + 2**13) >> 14)
    """
    y_re, c0 = sat16(((x[0] + x[1]) * C8 + _HALF) >> COEF_BITS)
    y_im, c1 = sat16(((x[1] - x[0]) * C8 + _HALF) >> COEF_BITS)
    return (y_re, y_im), c0 | c1


def complex_multiply(x, w):
    """General twiddle: re = sat16((x_re*w_re - x_im*w_im + 2**13) >> 14), and
    im = sat16((x_re*w_im + x_im*w_re + 2**13) >> 14)."""
    y_re, c0 = sat16((x[0] * w[0] - x[1] * w[1] + _HALF) >> COEF_BITS)
    y_im, c1 = sat16((x[0] * w[1] + x[1] * w[0] + _HALF) >> COEF_BITS)
    return (y_re, y_im), c0 | c1


def _dit_stage(a, half, minus_j_of, name, events):
    """One decimation-in-time stage over time positions: the pair (t, t + half)
    for every t with bit log2(half) of t at 0; minus_j_of(t + half) tells whether
    the second operand is rotated by -j. A clamp is recorded in events as
    (name, t + half): the position of the second operand, which is when the
    hardware computes the pair."""
    out = list(a)
    clamps = 0
    for t in range(N):
        if t & half:
            continue
        s, d, c = butterfly(a[t], a[t + half], minus_j_of(t + half))
        out[t] = s
        out[t + half] = d
        clamps |= c
        if c:
            events.append((name, t + half))
    return out, clamps


def _check_input(values, name):
    if len(values) != N:
        raise ValueError("%s must hold %d values" % (name, N))
    for v in values:
        if int(v) != v or v < _MIN16 or v > _MAX16:
            raise ValueError("%s holds a value outside 16-bit two's complement: %r" % (name, v))


def fft32_trace(x_re, x_im):
    """fft32 with every intermediate array in time order, for debugging.

    Returns a dict with keys 'input', 'stage1', 'stage2', 'rot8', 'stage3',
    'twiddle', 'stage4', 'stage5' (lists of (re, im) in time position order),
    'sat' (0 or 1) and 'clamp_events', a list of (part, t): the part that clamped
    ('stage1' .. 'stage5', 'rot8', 'twiddle') and the time position of the element
    (for a butterfly, of its second operand).
    """
    _check_input(x_re, "x_re")
    _check_input(x_im, "x_im")
    trace = {}
    # Time position t carries sub-block bitrev5(t): the hardware's input order.
    a = [(int(x_re[bitrev(t, 5)]), int(x_im[bitrev(t, 5)])) for t in range(N)]
    trace["input"] = a
    clamps = 0
    events = []
    # Stage 1: pairs (t, t+1), no rotation.
    a, c = _dit_stage(a, 1, lambda t: False, "stage1", events)
    clamps |= c
    trace["stage1"] = a
    # Stage 2: pairs (t, t+2); -j on the second operand at positions t mod 4 == 3.
    a, c = _dit_stage(a, 2, lambda t: (t & 3) == 3, "stage2", events)
    clamps |= c
    trace["stage2"] = a
    # W8 rotation at positions t mod 8 in {5, 7}.
    b = []
    for t in range(N):
        if (t & 5) == 5:
            y, c = rotate_w8(a[t])
            clamps |= c
            if c:
                events.append(("rot8", t))
            b.append(y)
        else:
            b.append(a[t])
    a = b
    trace["rot8"] = a
    # Stage 3: pairs (t, t+4); -j on the second operand at positions t mod 8 in {6, 7}.
    a, c = _dit_stage(a, 4, lambda t: (t & 6) == 6, "stage3", events)
    clamps |= c
    trace["stage3"] = a
    # General twiddle W32**(bitrev2(t >> 3) * (t mod 8)) at every position.
    b = []
    for t in range(N):
        y, c = complex_multiply(a[t], TWIDDLE[t])
        clamps |= c
        if c:
            events.append(("twiddle", t))
        b.append(y)
    a = b
    trace["twiddle"] = a
    # Stage 4: pairs (t, t+8), no rotation.
    a, c = _dit_stage(a, 8, lambda t: False, "stage4", events)
    clamps |= c
    trace["stage4"] = a
    # Stage 5: pairs (t, t+16); -j on the second operand at positions 24..31.
    a, c = _dit_stage(a, 16, lambda t: (t & 8) == 8, "stage5", events)
    clamps |= c
    trace["stage5"] = a
    trace["sat"] = clamps
    trace["clamp_events"] = events
    return trace


def fft32(x_re, x_im):
    """Transform one frame.

    x_re, x_im: the 32 sub-block values in natural sub-block order s = 0..31,
    16-bit two's complement integers. Returns (X_re, X_im, sat_flag): bins 0..31
    (the transform divided by 32, with the rounding of doc/fft.rst) and 1 if any
    clamp occurred in the frame, else 0.
    """
    trace = fft32_trace(x_re, x_im)
    out = trace["stage5"]
    return [v[0] for v in out], [v[1] for v in out], trace["sat"]


def power(re, im, pshift):
    """ddm_power: (re*re + im*im) >> pshift, unsigned 32 bits, floor."""
    if pshift < 0 or pshift > 31:
        raise ValueError("pshift must lie in 0..31")
    return ((int(re) * int(re) + int(im) * int(im)) >> pshift) & 0xFFFFFFFF
