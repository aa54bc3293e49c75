#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/e1/errata.py: erratum E1 reproduced on the released RTL
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import probe  # noqa: E402

ROOT = probe.ROOT

# Released RTL and the m2 run that holds its product's E1 abandonments
PRODUCTS = [
    ("ddm", "design_m1.json", "m2_overrun"),
    ("ddm64", "design_ddm64.json", "l64_m2_overrun"),
]


def words(path):
    out = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            out.append(int(line, 16))
    return out


def expectation(case):
    """Lags that erratum E1 cuts, by frame, and the frames of the other abandonments."""
    folder = os.path.join(ROOT, "tests", "cases", case)
    frame_of = {}
    for m in re.finditer(r"// frame (\d+) \(run (\d+) map (\d+)\)", open(os.path.join(folder, "scenario.hex")).read()):
        frame_of[(int(m.group(2)), int(m.group(3)))] = int(m.group(1))
    w = words(os.path.join(folder, "abandon.hex"))
    cut = {}
    exact = []
    for k in range(w[0]):
        position, owner = w[2 + 3 * k], w[3 + 3 * k]
        lag_rd, j_rd = position >> 24, (position >> 16) & 0xF
        frame = frame_of[(owner >> 16, owner & 0xFFFF)]
        # From the read of a lag's word 15 to its slot the released RTL gives the split
        # as lag_rd, so the lag before it keeps a cut series.
        if j_rd == 0 and lag_rd != 0:
            cut[frame] = lag_rd - 1
        else:
            exact.append(frame)
    return cut, exact


def main():
    ap = argparse.ArgumentParser(description="Runs the E1 abandonments on the released RTL.")
    ap.add_argument("--out", default=os.path.join(ROOT, "build", "e1", "errata"))
    args = ap.parse_args()
    failed = 0
    for product, design, case in PRODUCTS:
        out = os.path.join(os.path.abspath(args.out), product)
        os.makedirs(out, exist_ok=True)
        sim = probe.build(design, out)
        p = subprocess.run([sim, "+test=" + case, "+diff_lags", "+period_ns=" + probe.PERIOD_NS], cwd=ROOT,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        open(os.path.join(out, case + ".log"), "w").write(p.stdout)
        diffs = {}
        for m in re.finditer(r"^BENCH DIFF frame (\d+) lag (\d+) word", p.stdout, re.M):
            diffs.setdefault(int(m.group(1)), set()).add(int(m.group(2)))
        ended = re.search(r"^BENCH FAIL: \d+ beats differ$", p.stdout, re.M) is not None
        other = [line for line in p.stdout.splitlines()
                 if line.startswith("BENCH FAIL") and not re.match(r"BENCH FAIL: \d+ beats differ$", line)]
        cut, exact = expectation(case)
        ok = ended and not other and bool(cut)
        for frame, lag in sorted(cut.items()):
            seen = diffs.get(frame, set())
            ok = ok and seen == {lag}
            print("%s %s frame %d: abandonment between the read of lag %d's word 15 and its slot, lags %s differ "
                  "(erratum E1: lag %d)" % (product, case, frame, lag, sorted(seen) or "none", lag))
        for frame in exact:
            seen = diffs.get(frame, set())
            ok = ok and not seen
            print("%s %s frame %d: abandonment outside that window, lags %s differ (none expected)"
                  % (product, case, frame, sorted(seen) or "none"))
        stray = sorted(f for f in diffs if f not in cut and f not in exact)
        ok = ok and not stray
        for line in other:
            print("%s %s: %s" % (product, case, line))
        if stray:
            print("%s %s: frames %s differ, no E1 abandonment feeds them" % (product, case, stray))
        print("%s %s on %s: %s" % ("PASS" if ok else "FAIL", case, design,
                                   "fails exactly as erratum E1 states" if ok else "not as erratum E1 states"))
        failed += not ok
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
