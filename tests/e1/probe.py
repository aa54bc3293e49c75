#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/e1/probe.py: drain positions of the E1 abandonments
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as G  # noqa: E402
from ddm_model import casefile  # noqa: E402
from ddm_model.model import simulate  # noqa: E402

PERIOD_NS = "8.4268"
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

# Lags whose word 15, middle and word 15 again (off its slot) the cases aim at
TARGET_LAGS = {
    (48, "first"): (20, 9, 5),
    (48, "later"): (33, 26, 40),
    (64, "first"): (40, 13, 7),
    (64, "later"): (51, 30, 58),
}


def build(design, out):
    """The bench with the probe bound into the corner-turn control, for a design file."""
    d = json.load(open(os.path.join(ROOT, design)))
    defines = ["+define+" + x for x in d.get("defines") or []]
    cmd = (["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--timescale", "1ns/1ps", "+define+FUNCTIONAL"] + defines
           + ["--top-module", "ddm_tb", "--Mdir", os.path.join(out, "obj"), "-o", "sim",
              os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
              "tests/unit/models/sg13g2_slgcp_1.v"] + d["files"] + ["tb/ddm_tb.sv", "tests/e1/drain_probe.sv"])
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(cmd, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("probe: bench build failed (%s/build.log)" % out)
    return os.path.join(out, "obj", "sim")


def case(lags, kind, table, work, abandoned=True):
    """Writes one E1 run alone as a case under work/tests/cases; returns its builder and
    the cycles of the dump writes that abandon (or, with abandoned False, follow) the
    drains."""
    b = G.Builder("e1_probe", G.gnss(0x7913, 50, 5 * G.BIN_WORD_128, 0x0CCCCCCD, amp=5), lags, stepping="m2")
    t = G.e1_abandonments(b, 0, kind, 100, positions=table, abandoned=abandoned)
    dumps = [a.cycle + r[0] for a, r in zip([x for x in b.acts if x.op == "tready" and x.mode == G.RX_READY], table)]
    b.end(t + 100)
    res = simulate(b.scenario())
    casefile.write_case(os.path.join(work, "tests", "cases", b.name), b.name, b.scenario(), res, b.tready0,
                        stepping="m2", abandons=b.abandons)
    return b, dumps


def run(sim, work, trace):
    args = [sim, "+test=e1_probe", "+period_ns=" + PERIOD_NS] + (["+drain_trace"] if trace else [])
    p = subprocess.run(args, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return p.stdout


def drain_trace(text):
    """Starts and data slots (cycle, lag_rd, j_rd, fc) of the drains in a traced run."""
    starts = [int(m) for m in re.findall(r"^DRAIN_START cycle (\d+)", text, re.M)]
    slots = [tuple(int(x) for x in m) for m in
             re.findall(r"^DRAIN_SLOT cycle (\d+) lag_rd (\d+) j_rd (\d+) fc (\d+)", text, re.M)]
    return starts, slots


def negative(sim, lags, kind, work):
    """The position check must fail on a case whose stated position is one word off: j_rd
    1 instead of 0 on the slot cycle of word 15, the whole lag instead of the cut one."""
    table = G.E1_POSITIONS[(lags, kind)]
    case(lags, kind, table, work)
    good = table[1]
    wrong = good[:2] + (1,) + good[3:]
    path = os.path.join(work, "tests", "cases", "e1_probe", "abandon.hex")
    text = open(path).read().replace("%08X" % G.position_word(*good[1:]), "%08X" % G.position_word(*wrong[1:]), 1)
    open(path, "w").write(text)
    text = run(sim, work, False)
    m = re.search(r"^BENCH FAIL cycle \d+: abandonment at drain position .*$", text, re.M)
    if m is None or "BENCH PASS" in text:
        print("\n".join(text.splitlines()[-5:]))
        sys.exit("FAIL negative: a wrong drain position in abandon.hex passed the check")
    print("PASS negative: a wrong drain position fails the check: " + m.group(0))


def solve(sim, lags, kind, work):
    """Releases that put each abandonment at its position: one traced run in which every
    drain runs whole gives the estimate, then a few cycles around it are tried, one case
    abandoned at a time."""
    whole = lags * 32 + 600
    _, dumps = case(lags, kind, [(whole, 0, 0, 0, 0, 0)] * 6, work, abandoned=())
    starts, slots = drain_trace(run(sim, work, True))
    word15, middle, before = TARGET_LAGS[(lags, kind)]
    # Each position: (lag_rd, j_rd, slot_go or None for either, first_ready). The first
    # integration's prefetch case falls in the cycle that issues the read of word 0, with
    # lag_rd and j_rd both 0, where a split of lag_rd - 1 would give lag 63.
    fetch = 0 if kind == "first" else 1
    wanted = [(0, fetch, None, 0), (word15 + 1, 0, 1, 1), (word15 + 1, 1, 0, 1), (middle, 8, 0, 1),
              (lags - 1, 8, 1, 1), (before + 1, 0, 0, 1)]
    table = []
    for k, dump in enumerate(dumps):
        start = min(s for s in starts if s > dump - whole)
        at = {(x[1], x[2]): x[0] for x in slots if start < x[0] < dump}
        aim = [start + 1 + fetch, at[(word15 + 1, 0)], at[(word15 + 1, 0)] + 1, at[(middle, 8)] + 1,
               at[(lags - 1, 8)], at[(before + 1, 0)] - 1][k]
        estimate = whole - (dump - aim)
        w = wanted[k]
        for delta in range(-3, 4):
            trial = [(whole, 0, 0, 0, 0, 0)] * 6
            trial[k] = (estimate + delta, w[0], w[1], 0, 0, 0)
            _, dumps = case(lags, kind, trial, work, abandoned=(k,))
            m = re.search(r"^DRAIN_AT cycle %d lag_rd (\d+) j_rd (\d+) fc (\d+) slot (\d+) first_ready (\d+)"
                          % dumps[k], run(sim, work, False), re.M)
            if m is None:
                continue
            lag_rd, j_rd, fc, slot, ready = (int(x) for x in m.groups())
            if (lag_rd, j_rd, ready) == (w[0], w[1], w[3]) and w[2] in (None, slot):
                table.append((estimate + delta, lag_rd, j_rd, fc, slot, ready))
                break
        else:
            sys.exit("probe: no release puts case %d at its position" % k)
    return table


def main():
    ap = argparse.ArgumentParser(description="Finds and checks the drain positions of the E1 runs.")
    ap.add_argument("--design", default="design_m2.json")
    ap.add_argument("--kind", choices=["first", "later"], default="first")
    ap.add_argument("--trace", action="store_true", help="print the drains' starts, slots and last reads")
    ap.add_argument("--solve", action="store_true", help="find the releases of the six positions")
    ap.add_argument("--negative", action="store_true",
                    help="a copy of the E1 run whose first position is wrong must fail the position check")
    ap.add_argument("--out", default=os.path.join(ROOT, "build", "e1", "probe"))
    args = ap.parse_args()
    lags = 64 if "ddm64" in args.design else 48
    out = os.path.join(os.path.abspath(args.out), os.path.splitext(os.path.basename(args.design))[0])
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    sim = build(args.design, out)

    if args.negative:
        negative(sim, lags, args.kind, work)
        return
    if args.trace:
        case(lags, args.kind, G.E1_POSITIONS[(lags, args.kind)], work)
        print(run(sim, work, True))
        return
    table = solve(sim, lags, args.kind, work) if args.solve else G.E1_POSITIONS[(lags, args.kind)]
    _, dumps = case(lags, args.kind, table, work)
    text = run(sim, work, False)
    found = re.findall(r"^DRAIN_AT cycle (\d+) lag_rd (\d+) j_rd (\d+) fc (\d+) slot (\d+) first_ready (\d+)",
                       text, re.M)
    print("\n".join(line for line in text.splitlines() if line.startswith(("DRAIN_AT", "BENCH", "SPLIT"))))
    rows = []
    for k, dump in enumerate(dumps):
        hit = [f for f in found if int(f[0]) == dump]
        if len(hit) != 1:
            print("probe: no abandonment at cycle %d (case %d)" % (dump, k))
            continue
        f = [int(x) for x in hit[0][1:]]
        rows.append("(%d, %d, %d, %d, %d, %d)" % ((table[k][0],) + tuple(f)))
    print("E1_POSITIONS[(%d, \"%s\")] = [%s]" % (lags, args.kind, ", ".join(rows)))
    if not re.search(r"^BENCH PASS$", text, re.M) or len(rows) != len(dumps):
        sys.exit(1)


if __name__ == "__main__":
    main()
