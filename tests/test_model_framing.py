# -----------------------------------------------------------------------------
# tests/test_model_framing.py: map framing and stream order
# -----------------------------------------------------------------------------

import numpy as np

from ddm_model import stimulus as S
from ddm_model.config import (ADDR_CFG_SEQ, ADDR_CTRL, ADDR_NINT, ADDR_PSHIFT, ADDR_SUBLEN,
                              CTRL_APPLY, CTRL_START, CTRL_STOP)
from ddm_model.model import Action, Scenario, simulate

GEN = S.GenParams(code_seed=21, chip_len=3, delay=7, amp=5, car_freq=0x00200000, noise_seed=9,
                  noise_amp=48, thresh=16)
BASE = 6


def _cfg(cycle, seq, nint, pshift=2):
    return [Action(cycle, "wr", ADDR_SUBLEN, 128), Action(cycle, "wr", ADDR_NINT, nint),
            Action(cycle, "wr", ADDR_PSHIFT, pshift), Action(cycle, "wr", ADDR_CFG_SEQ, seq),
            Action(cycle, "wr", ADDR_CTRL, CTRL_APPLY)]


def _scenario(lags=64):
    # P0, P1 with NINT 2 (8,192 cycles), P2 with NINT 1; stop in P2.
    p0 = BASE + 4096
    acts = _cfg(100, 0x11, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += _cfg(p0 + 8192 + 2000, 0x12, 1)
    p2 = p0 + 2 * 8192
    acts += [Action(p2 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(p2 + 4096 + 7000, "end")]
    return simulate(Scenario(GEN, acts, lags=lags))


def test_frame_counts_and_structure():
    for lags in (64, 48):
        res = _scenario(lags)
        assert [f.map_number for f in res.frames] == [0, 1, 2]
        assert [f.seq for f in res.frames] == [0x11, 0x11, 0x12]
        assert [f.kind for f in res.frames] == ["period", "period", "pass"]
        for f in res.frames:
            beats = f.beats(lags)
            assert len(beats) == lags * 16 + 1
            assert [b[0] for b in beats].count(1) == 1 and beats[0][0] == 1
            assert [b[1] for b in beats].count(1) == 1 and beats[-1][1] == 1
            st = beats[-1][2]
            assert st & 0xFFFF == f.map_number
            assert (st >> 16) & 0xFFFF == f.seq
            assert (st >> 40) & 0xFF == lags
            assert st >> 48 == 0 and (st >> 36) & 0xF == 0


def test_beat_layout_lag_major_two_bins_a_word():
    res = _scenario()
    f = res.frames[0]
    beats = f.beats(64)
    for lag in (0, 13, 63):
        for m in (0, 7, 15):
            d = beats[lag * 16 + m][2]
            assert d & 0xFFFFFFFF == int(f.bins[lag, 2 * m])
            assert d >> 32 == int(f.bins[lag, 2 * m + 1])


def test_frames_wait_for_their_map():
    res = _scenario()
    p0 = BASE + 4096
    # Map 0 is sent while the second period's first integration is drained: not before
    # that integration has ended.
    assert res.frames[0].lo == p0 + 8192 + 4096
    assert res.frames[1].lo == p0 + 2 * 8192 + 4096
    assert res.frames[2].lo == p0 + 2 * 8192 + 4096


def test_accumulation_and_overrun_alternative():
    # A map is the saturating sum of its integrations' powers; with an overrun that
    # loses integration 0 of period 1, the alternative map holds integration 1 alone.
    from ddm_model.model import Model
    p0 = BASE + 4096
    acts = _cfg(100, 0x11, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    p2 = p0 + 2 * 8192
    acts += [Action(p2 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(p2 + 8192 + 7000, "end")]
    model = Model(Scenario(GEN, acts, lags=64, overruns=[(0, 1, 0)]))
    res = model.run()
    run = res.runs[0]
    p_a, _, _ = model._integration(run, run.periods[1], 0)
    p_b, _, _ = model._integration(run, run.periods[1], 1)
    f = res.frames[1]
    assert f.overrun and not res.frames[0].overrun and not res.frames[2].overrun
    assert np.array_equal(f.bins, np.minimum(p_a + p_b, 0xFFFFFFFF))
    assert np.array_equal(f.alt_bins, p_b)
    assert res.frames[0].alt_bins is None
    st = f.beats(64)[-1][2]
    assert (st >> 32) & 1 == 1
    assert [e.kind for e in res.events].count("overrun") == 1


def test_reset_drops_the_run_and_its_maps():
    p0 = BASE + 4096
    acts = _cfg(100, 0x31, 3) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    p1 = p0 + 12288
    tr = p1 + 9600
    acts += [Action(tr, "rst_n", count=40), Action(tr + 2000, "end")]
    res = simulate(Scenario(GEN, acts))
    assert [f.map_number for f in res.frames] == [0]
    assert res.runs[0].end_kind == "reset"


def _lost_scenario(merged):
    # NINT 2 for five periods; P1's first integration abandoned at a split lag, its
    # second lost, then P2's first lost: the records of P1 and P2 merge or not.
    p0 = BASE + 4096
    acts = _cfg(100, 0x21, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    p4 = p0 + 4 * 8192
    acts += [Action(p4 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(p4 + 8192 + 7000, "end")]
    from ddm_model.model import Model
    model = Model(Scenario(GEN, acts, lags=48, overruns=[(0, 1, 0, (1,)), (0, 2, None, (0,))],
                           merged=merged))
    return model, model.run()


def test_merged_record_drops_the_map():
    # doc/interface.rst section 3: P1's last integration is lost and merged with P2's
    # first before its record is drained, so map 1 is never sent, although P1's first
    # integration was partly drained; map 2 holds P2's second integration alone, marked.
    model, res = _lost_scenario([(0, 1, 1)])
    assert [f.map_number for f in res.frames] == [0, 2, 3, 4]
    run = res.runs[0]
    p_b, _, _ = model._integration(run, run.periods[2], 1)
    f2 = res.frames[1]
    assert f2.overrun and f2.alt_bins is None
    assert np.array_equal(f2.bins, p_b)
    assert not res.frames[0].overrun and not res.frames[2].overrun
    assert [e.kind for e in res.events].count("overrun") == 3
    assert [e.kind for e in res.events].count("map_done") == 4


def test_record_drained_alone_sends_the_map():
    # The same losses without the merge: map 1 is sent, with P1's first integration in
    # the lags before the split or in none, and P1's second in none.
    model, res = _lost_scenario([])
    assert [f.map_number for f in res.frames] == [0, 1, 2, 3, 4]
    run = res.runs[0]
    p_a, _, _ = model._integration(run, run.periods[1], 0)
    f1 = res.frames[1]
    assert f1.overrun
    assert np.array_equal(f1.bins, p_a)
    assert not f1.alt_bins.any()


def test_merge_needs_two_adjacent_losses():
    import pytest
    from ddm_model.model import Model
    p0 = BASE + 4096
    acts = _cfg(100, 0x21, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += [Action(p0 + 4 * 8192 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(p0 + 5 * 8192 + 7000, "end")]
    for overruns, merged in (([(0, 1, 0, (1,))], [(0, 1, 1)]),
                             ([(0, 1, 0, (1,)), (0, 2, None, (1,))], [(0, 1, 1)]),
                             ([(0, 1, 0, (1,)), (0, 2, None, (0,))], [(0, 1, 0)])):
        with pytest.raises(ValueError):
            Model(Scenario(GEN, acts, lags=48, overruns=overruns, merged=merged)).run()
