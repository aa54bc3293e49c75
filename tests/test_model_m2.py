# -----------------------------------------------------------------------------
# tests/test_model_m2.py: the model's stepping m2 (E1, E2, ID 0x03)
# -----------------------------------------------------------------------------

import filecmp
import json
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from ddm_model import casefile  # noqa: E402
from ddm_model.config import ADDR_CFG_SEQ, ADDR_CTRL, ADDR_ID, CTRL_START, id_value, ie_mask  # noqa: E402
from ddm_model.model import Model, simulate  # noqa: E402
from ddm_model.timing import AmbiguousTiming  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")


def _plusargs(design):
    with open(os.path.join(ROOT, design)) as fh:
        return json.load(fh)["bench"]["plusargs"]


def test_id_version_m2():
    assert id_value(48, "m2") == 0xDD4D3003
    assert id_value(64, "m2") == 0xDD4D4003
    assert ie_mask("m2") == ie_mask("m1") == 0x1F00


@pytest.mark.parametrize("design,runs,lags", [
    ("design_m2.json", gen_cases.RUNS_M2, 48),
    ("design_ddm64_m2.json", gen_cases.RUNS_64_M2, 64),
])
def test_runs_of_the_design_files(design, runs, lags):
    plusargs = _plusargs(design)
    assert len(plusargs) <= 12
    names = [fn(lags).name for fn in runs]
    assert all("+test=" + n in plusargs for n in names)
    for arg in plusargs:
        assert os.path.isfile(os.path.join(CASES, arg.split("=", 1)[1], "scenario.hex"))
    for fn in runs:
        b = fn(lags)
        assert b.stepping == "m2" and b.lags == lags


@pytest.mark.parametrize("fn,lags", [(gen_cases.run_m2_overrun, 48), (gen_cases.RUNS_64_M2[1], 64),
                                     (gen_cases.run_m2_resets, 48), (gen_cases.run_m2_registers, 48)])
def test_case_files_are_the_generators(fn, lags, tmp_path):
    b = fn(lags)
    res = simulate(b.scenario())
    casefile.write_case(str(tmp_path / b.name), b.name, b.scenario(), res, b.tready0, b.peaks,
                        stepping=b.stepping, product=b.product, abandons=b.abandons)
    for name in os.listdir(tmp_path / b.name):
        assert filecmp.cmp(str(tmp_path / b.name / name), os.path.join(CASES, b.name, name), shallow=False), name


def test_id_reads_m2():
    res = simulate(gen_cases.run_m2_registers(48).scenario())
    ids = [a for a in res.actions if a.op == "rd" and a.addr == ADDR_ID]
    assert ids and all(a.data == 0xDD4D3003 for a in ids)


def test_feed_split():
    assert gen_cases.feed_split(0, 0) == 0              # lag 0's prefetch
    assert gen_cases.feed_split(0, 1) == 0
    assert gen_cases.feed_split(21, 0) == 20            # slot of lag 20's word 15: lag 20 cut
    assert gen_cases.feed_split(21, 1) == 21            # the cycle after: lag 20 whole
    assert gen_cases.feed_split(9, 8) == 9
    assert gen_cases.feed_split(63, 8) == 63


@pytest.mark.parametrize("lags", [48, 64])
def test_e1_positions(lags):
    """The six positions of each kind, and the split lags that follow from them."""
    for kind in ("first", "later"):
        table = gen_cases.E1_POSITIONS[(lags, kind)]
        assert len(table) == 6
        (_, l0, j0, _, _, r0), (_, l1, j1, _, s1, _), (_, l2, j2, _, s2, _), (_, l3, j3, _, _, _), \
            (_, l4, j4, _, _, _), (_, l5, j5, _, s5, _) = table
        assert (l0, r0) == (0, 0)                                   # prefetch of lag 0
        assert j1 == 0 and s1 == 1 and l1 > 0                       # slot of word 15
        assert (l2, j2, s2) == (l1, 1, 0)                           # the cycle after
        assert 0 < l3 < lags - 1 and j3 not in (0, 1)               # mid-lag
        assert l4 == lags - 1                                       # last lag
        assert j5 == 0 and s5 == 0 and l5 > 0                       # word 15 read, its slot next
        splits = [gen_cases.feed_split(x[1], x[2]) for x in table]
        assert splits == [0, l1 - 1, l1, l3, lags - 1, l5 - 1]


def _e1_run(lags, kind):
    b = gen_cases.Builder("e1", gen_cases.gnss(0x7913, 50, 5 * gen_cases.BIN_WORD_128, 0x0CCCCCCD), lags,
                          stepping="m2")
    t = gen_cases.e1_abandonments(b, 0, kind, 100)
    b.end(t + 100)
    return b


@pytest.mark.parametrize("kind", ["first", "later"])
def test_e1_maps_are_exact(kind):
    """Every map of an E1 run is exact: lags before the stated split hold the abandoned
    integration, the others lack it."""
    b = _e1_run(48, kind)
    sc = b.scenario()
    res = simulate(sc)
    assert all(f.alt_bins is None for f in res.frames)
    marked = [f for f in res.frames if f.overrun]
    assert [f.map_number for f in marked] == [s[1] for s in b.splits]
    # the same run with the splits left open gives the two maps the bench used to accept
    sc.splits = []
    loose = simulate(sc)
    for f, g, s in zip(marked, [f for f in loose.frames if f.overrun], b.splits):
        lag = s[3]
        assert g.alt_bins is not None
        assert np.array_equal(f.bins[:lag], g.bins[:lag])
        assert np.array_equal(f.bins[lag:], g.alt_bins[lag:])


def test_split_without_overrun_is_refused():
    b = _e1_run(48, "first")
    b.splits.append((0, 3, 0, 7))
    with pytest.raises(ValueError):
        simulate(b.scenario())


def test_e2_refusals():
    res = simulate(gen_cases.run_m2_resets(48).scenario())
    acts = res.actions
    hold = next(i for i, a in enumerate(acts) if a.op == "presetn_hold")
    inside = [a for a in acts[hold + 1:hold + 5]]
    assert [a.op for a in inside] == ["rd", "wr", "rd", "wr"] and all(a.err == 1 for a in inside)
    assert inside[0].mask == 0 and inside[2].mask == 0
    after = acts[hold + 5:hold + 10]
    cfg = next(a for a in after if a.op == "rd" and a.addr == ADDR_CFG_SEQ)
    assert cfg.data == 0 and cfg.err == 0                          # the refused write had no effect
    ident = next(a for a in after if a.op == "rd" and a.addr == ADDR_ID)
    assert ident.data == 0xDD4D3003 and ident.err == 0
    start = next(a for a in acts[hold + 5:] if a.op == "wr" and a.addr == ADDR_CTRL and a.data & CTRL_START)
    assert start.err == 1                                          # START while clk_up is 0
    assert res.runs[-1].flush_hi < acts[hold].cycle                # neither START started a run


def test_first_access_after_presetn():
    """The transfer set up in the first pclk cycle after presetn rises: refused in m2,
    served by the released steppings (erratum E2)."""
    for stepping, err in (("m2", 1), ("m1", 0)):
        b = gen_cases.run_dr6(48, first=True)
        b.stepping = stepping
        acts = simulate(b.scenario()).actions
        last = max(i for i, a in enumerate(acts) if a.op == "presetn")
        assert acts[last + 1].op == "rd" and acts[last + 1].err == err
        assert all(a.err == 0 for a in acts[last + 2:last + 6] if a.op in ("rd", "wr"))


def test_presetn_hold_needs_m2():
    b = gen_cases.run_m2_resets(48)
    b.stepping = "m1"
    with pytest.raises(AmbiguousTiming):
        Model(b.scenario()).run()
