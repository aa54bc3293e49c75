#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/unit/front/front_ref.py: reference model of the front-end unit test
# -----------------------------------------------------------------------------
"""Reference model and checker of the front-end unit test (tb_front.v)."""

import argparse
import random
import sys

# NCO table, doc/units.rst 3.2: index phase[31:28], 3 * cos and 3 * sin of (2k+1) pi/16.
COS = [3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3]
SIN = [1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1]

RESET_LINES = 4      # stimulus lines with rst_n = 0
EPOCH = 100          # first sample of the run (the delay line is full by then)
TAIL = 60            # cycles after the last dump has been sent
SAT_DELAY = 5        # a clamp in the add of sample n shows on acc_sat in cycle n + 5
DUMP_DELAY = 4       # s2_dump of sample n: dump_valid from cycle n + 4 for 32 cycles


def sm_value(code):
    """Sign-magnitude 2-bit code to its value: bit 1 sign, bit 0 magnitude (1 or 3)."""
    mag = 3 if code & 1 else 1
    return -mag if code & 2 else mag


def sat16(x):
    return max(-32768, min(32767, x))


def word16(x):
    return x & 0xFFFF


def make_case(kind, lags, sublen, nsub, seed):
    """Returns per-sample inputs and the run structure of one case."""
    rng = random.Random(seed)
    nsamp = EPOCH + nsub * sublen + 2 + DUMP_DELAY + 32 + TAIL
    fe_i = []
    fe_q = []
    code = []
    if kind == "random":
        for _ in range(nsamp):
            fe_i.append(rng.randrange(4))
            fe_q.append(rng.randrange(4))
            code.append(rng.randrange(4))
        periods = [(0, rng.getrandbits(32), rng.getrandbits(32))]
        # A second period starts at sub-block nsub // 2, with a new phase and frequency.
        periods.append((nsub // 2, rng.getrandbits(32), rng.getrandbits(32)))
    elif kind == "clamp":
        # Full-scale samples: magnitude 3 on both rails; the carrier stands still at
        # table entry 0 (cos 3, sin 1). Each sub-block has its own sample signs and code
        # sign, so the sums run into +32767 or -32768 on I or Q; lag k sees the previous
        # sub-block's code in its first k samples. One sample in 50 is random.
        patterns = [(0b01, 0b01, 0b01), (0b01, 0b01, 0b11), (0b01, 0b11, 0b01),
                    (0b11, 0b01, 0b01), (0b11, 0b11, 0b11), (0b01, 0b11, 0b11)]
        for n in range(nsamp):
            j = max(0, (n - EPOCH) // sublen)
            pi, pq, pc = patterns[j % len(patterns)]
            if rng.random() < 0.02:
                fe_i.append(rng.randrange(4))
                fe_q.append(rng.randrange(4))
                code.append(rng.randrange(4))
            else:
                fe_i.append(pi)
                fe_q.append(pq)
                code.append(pc)
        periods = [(0, 0x01000000, 0)]
    else:
        raise ValueError(kind)
    return fe_i, fe_q, code, periods, nsamp


# Written from doc/units.rst, sections 2 and 3, not from the RTL: whole sample
# sequences, each result placed at the cycle that the specification gives it
def build(kind, lags, sublen, nsub, seed):
    fe_i, fe_q, code, periods, nsamp = make_case(kind, lags, sublen, nsub, seed)
    ncycles = nsamp + 2
    first = [0] * nsamp
    dump = [0] * nsamp
    for j in range(nsub):
        n = EPOCH + j * sublen
        first[n] = 1
        if j > 0:
            dump[n] = 1
    dump[EPOCH + nsub * sublen] = 1

    # NCO: phase of sample n = phase_init + (n - n0) * freq for the period from n0.
    load = [0] * nsamp
    freq_line = [0] * nsamp
    phase_line = [0] * nsamp
    phase = [None] * nsamp
    starts = [EPOCH + j0 * sublen for (j0, _, _) in periods] + [nsamp]
    for idx, (j0, p0, f0) in enumerate(periods):
        n0 = starts[idx]
        load[n0] = 1
        for n in range(n0, starts[idx + 1]):
            phase[n] = (p0 + (n - n0) * f0) & 0xFFFFFFFF
            freq_line[n] = f0
            phase_line[n] = p0

    # Wiped samples w(n) = (I + jQ)(cos - j sin).
    w = [None] * nsamp
    for n in range(nsamp):
        if phase[n] is None:
            continue
        k = phase[n] >> 28
        i = sm_value(fe_i[n])
        q = sm_value(fe_q[n])
        w[n] = (i * COS[k] + q * SIN[k], q * COS[k] - i * SIN[k])

    # Accumulators of every lag, sample by sample. acc[k] is (I, Q) after the last
    # sample taken, None before the first restart. clamp_at[n]: some add of sample n
    # clamped. dumped[n][k]: value of lag k's accumulators before sample n is taken.
    acc = [None] * lags
    clamp_at = [0] * nsamp
    known_from = EPOCH
    dumped = {}
    for n in range(EPOCH, nsamp):
        if dump[n]:
            dumped[n] = list(acc)
        for k in range(lags):
            c = sm_value(code[n - k])
            p = (w[n][0] * c, w[n][1] * c)
            if first[n]:
                acc[k] = p
            else:
                si = acc[k][0] + p[0]
                sq = acc[k][1] + p[1]
                if si != sat16(si) or sq != sat16(sq):
                    clamp_at[n] = 1
                acc[k] = (sat16(si), sat16(sq))

    # Expected outputs per cycle t: valid lag a b sat, 'x' where free.
    exp = [["0", "x", "x", "x", "x"] for _ in range(ncycles)]
    for n, values in dumped.items():
        for i in range(32):
            t = n + DUMP_DELAY + i
            a = values[i]
            exp[t][0] = "1"
            exp[t][1] = "%02x" % i
            exp[t][2] = "%04x%04x" % (word16(a[1]), word16(a[0]))
            if 32 + i < lags:
                b = values[32 + i]
                exp[t][3] = "%04x%04x" % (word16(b[1]), word16(b[0]))
    for t in range(known_from + SAT_DELAY, ncycles):
        n = t - SAT_DELAY
        if n < nsamp:
            exp[t][4] = "%x" % clamp_at[n]

    # Stimulus line t: present at edge t. Samples: line n holds sample n. Flags of
    # sample n sit on line n + 2 (S2 holds sample n in cycle n + 1).
    stim = []
    for t in range(ncycles):
        rst = 0 if t < RESET_LINES else 1
        n = t if t < nsamp else nsamp - 1
        fl = t - 2
        f = first[fl] if 0 <= fl < nsamp else 0
        d = dump[fl] if 0 <= fl < nsamp else 0
        ld = load[t] if t < nsamp else 0
        stim.append("%x %x %x %x %x %08x %08x %x %x" % (
            rst, fe_i[n], fe_q[n], code[n], ld, phase_line[n], freq_line[n], f, d))
    nclamp = sum(clamp_at)
    return stim, exp, nclamp, len(dumped)


def cmd_gen(args):
    stim, exp, nclamp, ndumps = build(args.kind, args.lags, args.sublen, args.nsub, args.seed)
    head = "# generated by tests/unit/front/front_ref.py gen: kind=%s lags=%d sublen=%d nsub=%d seed=%d" % (
        args.kind, args.lags, args.sublen, args.nsub, args.seed)
    with open(args.stim, "w") as f:
        f.write(head + "\n")
        f.write("\n".join(stim) + "\n")
    with open(args.expected, "w") as f:
        f.write(head + "\n")
        for row in exp:
            f.write(" ".join(row) + "\n")
    print("case %s lags=%d sublen=%d: %d cycles, %d dumps, %d samples with a clamp" % (
        args.kind, args.lags, args.sublen, len(stim), ndumps, nclamp))
    if args.kind == "clamp" and nclamp == 0:
        print("ERROR: the clamp case makes no clamp")
        return 1
    return 0


def read_rows(path):
    rows = []
    with open(path) as f:
        for line in f:
            if line.startswith("#"):
                continue
            rows.append(line.split())
    return rows


def cmd_compare(args):
    exp = read_rows(args.expected)
    got = read_rows(args.output)
    names = ["dump_valid", "dump_lag", "dump_a", "dump_b", "acc_sat"]
    errors = 0
    checked = 0
    if len(got) != len(exp):
        print("FAIL: %d output lines, %d expected" % (len(got), len(exp)))
        return 1
    for t, (e, g) in enumerate(zip(exp, got)):
        if len(g) != 5:
            print("FAIL: cycle %d: output line has %d fields" % (t, len(g)))
            return 1
        valid = e[0] == "1"
        for f in range(5):
            if e[f] == "x":
                continue
            if f in (1, 2, 3) and not valid:
                continue
            checked += 1
            if g[f].lower() != e[f]:
                errors += 1
                if errors <= 10:
                    print("FAIL: cycle %d %s = %s, expected %s" % (t, names[f], g[f], e[f]))
    dumps = sum(1 for e in exp if e[0] == "1")
    if checked == 0 or dumps == 0:
        print("FAIL: nothing was compared")
        return 1
    if errors:
        print("FAIL: %d mismatches in %d compared fields" % (errors, checked))
        return 1
    print("PASS: %d fields compared over %d cycles, %d dump cycles" % (checked, len(exp), dumps))
    return 0


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = ap.add_subparsers(dest="cmd", required=True)
    g = sub.add_parser("gen")
    g.add_argument("--kind", choices=["random", "clamp"], required=True)
    g.add_argument("--lags", type=int, required=True)
    g.add_argument("--sublen", type=int, required=True)
    g.add_argument("--nsub", type=int, required=True)
    g.add_argument("--seed", type=int, required=True)
    g.add_argument("--stim", required=True)
    g.add_argument("--expected", required=True)
    c = sub.add_parser("compare")
    c.add_argument("--expected", required=True)
    c.add_argument("--output", required=True)
    args = ap.parse_args()
    if args.cmd == "gen":
        return cmd_gen(args)
    return cmd_compare(args)


if __name__ == "__main__":
    sys.exit(main())
