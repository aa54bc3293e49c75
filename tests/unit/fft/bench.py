# -----------------------------------------------------------------------------
# tests/unit/fft/bench.py: stimulus and check of the FFT unit bench
# -----------------------------------------------------------------------------
"""Stimulus and check of the ddm_fft and ddm_power unit bench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ddm_model import fft as model  # noqa: E402

TAG_FLUSH = 0xFF

# Cycle, after a frame's first sample, at which the hardware computes the element
# at position 0 of each part (the taps of rtl/ddm_fft.v).
CLAMP_TAP = {
    "stage1": 0,
    "stage2": 2,
    "rot8": 8,
    "stage3": 8,
    "twiddle": 15,
    "stage4": 15,
    "stage5": 24,
}


def _u16(v):
    return v & 0xFFFF


def _s16(v):
    return v - 0x10000 if v & 0x8000 else v


# Stimulus order: idle cycles; back-to-back random frames of three amplitudes;
# full-scale frames that clamp; two zero flush frames with the invalid tag 0xFF; a
# pause with en at 1; frames with short gaps carrying full-scale garbage; frames with
# en toggling at random; idle cycles to let the last frame out. A second power unit
# takes random values directly.
def _pack(en, start, re, im, tag, d_start, d_re, d_im, d_tag, d_shift):
    word = en & 1
    word |= (start & 1) << 1
    word |= _u16(re) << 2
    word |= _u16(im) << 18
    word |= (tag & 0xFF) << 34
    word |= (d_start & 1) << 42
    word |= _u16(d_re) << 43
    word |= _u16(d_im) << 59
    word |= (d_tag & 0xFF) << 75
    word |= (d_shift & 0x1F) << 83
    return word


def _unpack(word):
    return {
        "en": word & 1,
        "start": (word >> 1) & 1,
        "re": _s16((word >> 2) & 0xFFFF),
        "im": _s16((word >> 18) & 0xFFFF),
        "tag": (word >> 34) & 0xFF,
        "d_start": (word >> 42) & 1,
        "d_re": _s16((word >> 43) & 0xFFFF),
        "d_im": _s16((word >> 59) & 0xFFFF),
        "d_tag": (word >> 75) & 0xFF,
        "d_shift": (word >> 83) & 0x1F,
    }


def _frame(rng, kind):
    """32 (re, im) samples in input (time) order."""
    if kind == "small":
        return [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(32)]
    if kind == "medium":
        return [(rng.randint(-16000, 16000), rng.randint(-16000, 16000)) for _ in range(32)]
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
    if kind == "extreme":
        ends = [-32768, 32767]
        return [(rng.choice(ends), rng.choice(ends)) for _ in range(32)]
    if kind == "min":
        return [(-32768, -32768)] * 32
    if kind == "max":
        return [(32767, 32767)] * 32
    if kind == "alternate":
        return [((32767, -32768) if t % 2 else (-32768, 32767)) for t in range(32)]
    if kind == "tone":
        # Full-scale complex tone in bin b, in bit-reversed input order.
        import math
        b = rng.randint(0, 31)
        nat = [(int(round(32767 * math.cos(2 * math.pi * b * s / 32))),
                int(round(32767 * math.sin(2 * math.pi * b * s / 32)))) for s in range(32)]
        return [nat[model.bitrev(t, 5)] for t in range(32)]
    if kind == "zero":
        return [(0, 0)] * 32
    raise ValueError(kind)


def generate(seed):
    """Returns the list of stimulus words, one a cycle."""
    rng = random.Random(seed)
    # Items: the FFT input of one enabled cycle, with the chance of disabled
    # cycles before it.
    items = []

    def idle(n, p_off=0.0):
        # No frame: the data are not part of any frame, so full-scale garbage,
        # which must neither disturb the frames in flight nor cause a sat pulse.
        for _ in range(n):
            items.append((0, rng.choice([-32768, 32767, rng.randint(-32768, 32767)]),
                          rng.choice([-32768, 32767, rng.randint(-32768, 32767)]), 0, p_off))

    def frame(samples, tag, p_off=0.0):
        for t, (re, im) in enumerate(samples):
            items.append((1 if t == 0 else 0, re, im, tag, p_off))

    def tag():
        return rng.randint(0, 0xFE)

    idle(8)
    for k in range(40):
        frame(_frame(rng, ["small", "medium", "full"][k % 3]), tag())
    for kind in ["extreme", "min", "max", "alternate", "tone", "extreme", "full", "tone",
                 "extreme", "min", "extreme", "full", "tone", "alternate", "extreme", "max"]:
        frame(_frame(rng, kind), tag())
    frame(_frame(rng, "zero"), TAG_FLUSH)
    frame(_frame(rng, "zero"), TAG_FLUSH)
    idle(40)
    for gap in [7, 0, 13, 33, 1]:
        frame(_frame(rng, "medium"), tag())
        idle(gap)
    frame(_frame(rng, "full"), tag())
    idle(100)
    for k in range(30):
        frame(_frame(rng, ["medium", "full", "extreme"][k % 3]), tag(), p_off=0.5)
    frame(_frame(rng, "zero"), TAG_FLUSH, p_off=0.5)
    idle(90)

    words = []
    d_count = 0
    d_shift = 0
    for start, re, im, tg, p_off in items:
        while p_off > 0.0 and rng.random() < p_off:
            # Disabled cycle: garbage on every input, the start included.
            words.append(_pack(0, rng.randint(0, 1), rng.randint(-32768, 32767),
                               rng.randint(-32768, 32767), rng.randint(0, 255),
                               rng.randint(0, 1), rng.randint(-32768, 32767),
                               rng.randint(-32768, 32767), rng.randint(0, 255),
                               rng.randint(0, 31)))
        d_start = 1 if d_count % 32 == 5 else 0
        if d_start:
            d_shift = rng.randint(0, 31)
        ends = [-32768, -32767, -1, 0, 1, 32767]
        if rng.random() < 0.3:
            d_re = rng.choice(ends)
            d_im = rng.choice(ends)
        else:
            d_re = rng.randint(-32768, 32767)
            d_im = rng.randint(-32768, 32767)
        words.append(_pack(1, start, re, im, tg, d_start, d_re, d_im, rng.randint(0, 255),
                           d_shift if d_start else rng.randint(0, 31)))
        d_count += 1
    return words


def write_stimulus(path, seed):
    words = generate(seed)
    with open(path, "w") as f:
        f.write("// Generated by tests/unit/fft/bench.py gen, seed %d.\n" % seed)
        for w in words:
            f.write("%032x\n" % w)
    return len(words)


def read_stimulus(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(_unpack(int(line, 16)))
    return words


def _field(text, base):
    """A log field as a number; None where the simulation left an unknown bit."""
    if any(c in text for c in "xXzZ"):
        return None
    return int(text, base)


def _show(v):
    return "x" if v is None else str(v)


def _signed(text):
    v = _field(text, 16)
    return None if v is None else _s16(v)


def read_log(path):
    rows = []
    with open(path) as f:
        for line in f:
            p = line.split()
            if len(p) != 12:
                raise ValueError("bad log line: %r" % line)
            rows.append({
                "cycle": int(p[0]),
                "start": _field(p[1], 10),
                "re": _signed(p[2]),
                "im": _signed(p[3]),
                "tag": _field(p[4], 16),
                "sat": _field(p[5], 10),
                "p_start": _field(p[6], 10),
                "p": _field(p[7], 16),
                "p_tag": _field(p[8], 16),
                "d_start": _field(p[9], 10),
                "d_p": _field(p[10], 16),
                "d_tag": _field(p[11], 16),
            })
    return rows


# The check counts enabled cycles only. For a frame whose in_start is in enabled cycle
# i, it expects out_start and out_tag in cycle i + LATENCY and bin t in cycle
# i + LATENCY + t, as model.ddm_model.fft.fft32 computes them; the power of each bin
# (pshift = tag bits 4:0) two cycles later; a sat pulse in the cycle after each clamp
# that the model reports, and in no other cycle; out_start in no other cycle. A field
# with an unknown bit (four-state simulation) reads as None, which matches nothing.
def check(stim_path, log_path):
    words = read_stimulus(stim_path)
    enabled = [(c, w) for c, w in enumerate(words) if w["en"]]
    rows = read_log(log_path)
    errors = []

    def err(msg):
        if len(errors) < 40:
            print("MISMATCH: " + msg)
        errors.append(msg)

    if len(rows) != len(enabled):
        err("log has %d enabled cycles, stimulus %d" % (len(rows), len(enabled)))
        return errors
    for i, (c, _) in enumerate(enabled):
        if rows[i]["cycle"] != c:
            err("log line %d is cycle %d, expected %d" % (i, rows[i]["cycle"], c))
            return errors
    n = len(rows)
    lat = model.LATENCY
    plat = model.POWER_LATENCY

    # Frames at the FFT input.
    frames = []
    for i, (_, w) in enumerate(enabled):
        if w["start"]:
            frames.append(i)
    for a, b in zip(frames, frames[1:]):
        if b - a < 32:
            raise ValueError("stimulus error: frames at %d and %d overlap" % (a, b))

    expect_start = set()
    expect_p_start = set()
    expect_sat = set()
    n_bins = 0
    n_frames_sat = 0
    for i in frames:
        if i + lat + 31 + plat >= n:
            err("frame at enabled cycle %d does not leave before the end" % i)
            continue
        samples = [(enabled[i + t][1]["re"], enabled[i + t][1]["im"]) for t in range(32)]
        tag = enabled[i][1]["tag"]
        x_re = [0] * 32
        x_im = [0] * 32
        for t, (re, im) in enumerate(samples):
            x_re[model.bitrev(t, 5)] = re
            x_im[model.bitrev(t, 5)] = im
        trace = model.fft32_trace(x_re, x_im)
        bins = trace["stage5"]
        n_frames_sat += trace["sat"]
        for part, t in trace["clamp_events"]:
            expect_sat.add(i + CLAMP_TAP[part] + t + 1)
        o = i + lat
        expect_start.add(o)
        expect_p_start.add(o + plat)
        if rows[o]["tag"] != tag:
            err("frame %d: out_tag %s, expected %02x" % (i, _show(rows[o]["tag"]), tag))
        if rows[o + plat]["p_tag"] != tag:
            err("frame %d: power out_tag %s, expected %02x" % (i, _show(rows[o + plat]["p_tag"]), tag))
        for t in range(32):
            r = rows[o + t]
            if (r["re"], r["im"]) != bins[t]:
                err("frame %d bin %d: (%s, %s), expected (%d, %d)"
                    % (i, t, _show(r["re"]), _show(r["im"]), bins[t][0], bins[t][1]))
            p_exp = model.power(bins[t][0], bins[t][1], tag & 31)
            if rows[o + plat + t]["p"] != p_exp:
                err("frame %d bin %d: power %s, expected %d"
                    % (i, t, _show(rows[o + plat + t]["p"]), p_exp))
            n_bins += 1

    for i, r in enumerate(rows):
        if r["start"] != (1 if i in expect_start else 0):
            err("enabled cycle %d: out_start %s" % (i, _show(r["start"])))
        if r["p_start"] != (1 if i in expect_p_start else 0):
            err("enabled cycle %d: power out_start %s" % (i, _show(r["p_start"])))
        if r["sat"] != (1 if i in expect_sat else 0):
            err("enabled cycle %d: sat %s, expected %d" % (i, _show(r["sat"]), 1 if i in expect_sat else 0))

    # Direct power unit.
    d_starts = [i for i, (_, w) in enumerate(enabled) if w["d_start"]]
    n_direct = 0
    shift = None
    for i, (_, w) in enumerate(enabled):
        if w["d_start"]:
            shift = w["d_shift"]
            if i + plat < n:
                if rows[i + plat]["d_start"] != 1:
                    err("direct power: no out_start at %d" % (i + plat))
                if rows[i + plat]["d_tag"] != w["d_tag"]:
                    err("direct power: out_tag at %d" % (i + plat))
        if shift is None or i + plat >= n:
            continue
        p_exp = model.power(w["d_re"], w["d_im"], shift)
        if rows[i + plat]["d_p"] != p_exp:
            err("direct power at %d: %s, expected %d (%d, %d, >> %d)"
                % (i, _show(rows[i + plat]["d_p"]), p_exp, w["d_re"], w["d_im"], shift))
        n_direct += 1
    d_expect = set(i + plat for i in d_starts)
    for i, r in enumerate(rows):
        if r["d_start"] != (1 if i in d_expect else 0):
            err("direct power: out_start %s at %d" % (_show(r["d_start"]), i))

    n_disabled = len(words) - len(enabled)
    print("frames %d (with a clamp %d), bins %d, sat pulses %d, direct powers %d, "
          "enabled cycles %d, disabled cycles %d"
          % (len(frames), n_frames_sat, n_bins, len(expect_sat), n_direct, n, n_disabled))
    # The bench must have exercised what it claims to.
    if n_frames_sat == 0 or len(expect_sat) == 0:
        err("no frame clamped: the saturation check did not run")
    if n_disabled == 0:
        err("en never fell: the enable check did not run")
    if len(frames) < 50:
        err("too few frames")
    return errors


def main(argv):
    if len(argv) >= 2 and argv[0] == "gen":
        seed = 1
        if "--seed" in argv:
            seed = int(argv[argv.index("--seed") + 1])
        print(write_stimulus(argv[1], seed))
        return 0
    if len(argv) == 3 and argv[0] == "check":
        errors = check(argv[1], argv[2])
        if errors:
            print("FAIL: %d mismatches" % len(errors))
            return 1
        print("PASS")
        return 0
    print("usage: bench.py gen STIM_FILE [--seed N] | bench.py check STIM_FILE LOG_FILE")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
