# -----------------------------------------------------------------------------
# tests/test_model_resets.py: resets of one domain
# -----------------------------------------------------------------------------

import pytest

from ddm_model import stimulus as S
from ddm_model.config import (ADDR_APPLIED_SEQ, ADDR_CFG_SEQ, ADDR_CTRL, ADDR_NCO_FREQ, ADDR_NINT, ADDR_PSHIFT,
                              ADDR_STATUS, ADDR_SUBLEN, CTRL_APPLY, CTRL_START, CTRL_STOP,
                              ST_APPLY_PENDING, ST_CMD_PENDING, ST_FFT_SAT, ST_RUNNING, ST_STICKY)
from ddm_model.model import Action, Scenario, simulate
from ddm_model.timing import AmbiguousTiming

GEN = S.GenParams(code_seed=21, chip_len=3, delay=7, amp=5, car_freq=0x00200000, noise_seed=9,
                  noise_amp=48, thresh=16)
FULL = S.GenParams(code_seed=0, chip_len=1, code_kind=S.CODE_CONSTANT, code_mag=S.MAG_THREE,
                   delay=0, amp=20, car_freq=0, car_phase=0, noise_seed=0, noise_amp=0, thresh=1)
BASE = 6
P0 = BASE + 4096


def _cfg(cycle, seq, nint, pshift=2, sublen=128, freq=0):
    return [Action(cycle, "wr", ADDR_SUBLEN, sublen), Action(cycle, "wr", ADDR_NINT, nint),
            Action(cycle, "wr", ADDR_NCO_FREQ, freq),
            Action(cycle, "wr", ADDR_PSHIFT, pshift), Action(cycle, "wr", ADDR_CFG_SEQ, seq),
            Action(cycle, "wr", ADDR_CTRL, CTRL_APPLY)]


def _status(res, cycle):
    return [a for a in res.actions if a.op == "rd" and a.addr == ADDR_STATUS and a.cycle == cycle][0]


def test_apply_while_rst_n_is_low_stays_pending_and_is_used():
    acts = _cfg(100, 0x11, 1)
    acts += [Action(1000, "rst_n", count=300)]
    acts += _cfg(1100, 0x12, 2)
    acts += [Action(1200, "rd", ADDR_STATUS, need=ST_APPLY_PENDING),
             Action(1700, "rd", ADDR_STATUS, need=ST_APPLY_PENDING)]
    base = 1000 + 300 + 2
    acts += [Action(2000, "wr", ADDR_CTRL, CTRL_START)]
    q0 = base + 4096
    acts += [Action(q0 + 8192 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(q0 + 16384 + 7000, "end")]
    res = simulate(Scenario(GEN, acts))
    during = _status(res, 1200)
    after = _status(res, 1700)
    assert during.data & ST_APPLY_PENDING and during.mask & ST_APPLY_PENDING
    assert not after.data & ST_APPLY_PENDING and after.mask & ST_APPLY_PENDING
    # The run after the reset uses the set applied while rst_n was low.
    assert [(f.seq, f.map_number) for f in res.frames] == [(0x12, 0), (0x12, 1)]
    assert res.runs[0].periods[0].cfg.nint == 2


def test_presetn_right_after_stop_drops_it():
    acts = _cfg(100, 0x21, 1) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += [Action(P0 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(P0 + 1000, "presetn", count=2),
             Action(P0 + 1100, "rd", ADDR_STATUS, need=ST_RUNNING | ST_CMD_PENDING)]
    acts += [Action(P0 + 3 * 4096 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(P0 + 4 * 4096 + 7000, "end")]
    res = simulate(Scenario(GEN, acts))
    st = _status(res, P0 + 1100)
    assert st.data & (ST_RUNNING | ST_CMD_PENDING) == ST_RUNNING
    assert [f.map_number for f in res.frames] == [0, 1, 2, 3]


def test_presetn_right_after_start_while_idle_starts_nothing():
    acts = [Action(400, "wr", ADDR_CTRL, CTRL_START), Action(400, "presetn", count=2),
            Action(P0 + 1000, "rd", ADDR_STATUS, need=ST_RUNNING), Action(P0 + 1100, "end")]
    res = simulate(Scenario(GEN, acts))
    assert res.runs == []
    assert not _status(res, P0 + 1000).data & ST_RUNNING


def test_presetn_drops_a_bundle_waiting_for_the_period_start():
    acts = _cfg(100, 0x31, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += _cfg(P0 + 1000, 0x32, 1, pshift=5)
    acts += [Action(P0 + 3000, "presetn", count=3), Action(P0 + 3100, "rd", ADDR_APPLIED_SEQ)]
    acts += [Action(P0 + 8192 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(P0 + 16384 + 7000, "end")]
    res = simulate(Scenario(GEN, acts))
    assert [f.seq for f in res.frames] == [0x31, 0x31]
    assert [a for a in res.actions if a.op == "rd" and a.addr == ADDR_APPLIED_SEQ][0].data == 0


def test_presetn_while_a_bundle_may_be_in_flight_is_refused():
    acts = _cfg(100, 0x31, 2) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += _cfg(P0 + 1000, 0x32, 1) + [Action(P0 + 1010, "presetn", count=3), Action(P0 + 9000, "end")]
    with pytest.raises(AmbiguousTiming):
        simulate(Scenario(GEN, acts))


def test_rst_n_in_a_drain_leaves_events_uncertain_until_cleared():
    # Full scale turned by the NCO, sub-block 1,000: the FFT clamps in the drain that
    # rst_n cuts.
    freq = (-int(round(4 * 2.0 ** 32 / (32 * 1000)))) & 0xFFFFFFFF
    acts = _cfg(100, 0x41, 1, pshift=0, sublen=1000, freq=freq) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    tr = P0 + 32000 + 800
    acts += [Action(tr, "rst_n", count=300), Action(tr + 40, "rd", ADDR_STATUS),
             Action(tr + 60, "wr", ADDR_STATUS, ST_STICKY), Action(tr + 600, "rd", ADDR_STATUS, need=ST_STICKY),
             Action(tr + 700, "end")]
    res = simulate(Scenario(FULL, acts))
    before = _status(res, tr + 40)
    after = _status(res, tr + 600)
    assert not before.mask & ST_FFT_SAT
    assert after.mask & ST_STICKY == ST_STICKY and after.data & ST_STICKY == 0
    with pytest.raises(AmbiguousTiming):
        acts[-2] = Action(tr + 40, "rd", ADDR_STATUS, need=ST_FFT_SAT)
        simulate(Scenario(FULL, acts))


def test_events_during_presetn_are_dropped():
    # NINT 1: map 0 is sent during P1's integration; a long presetn covers its window.
    acts = _cfg(100, 0x51, 1) + [Action(400, "wr", ADDR_CTRL, CTRL_START)]
    acts += [Action(P0 + 4096 + 4096 - 200, "presetn", count=1700),
             Action(P0 + 3 * 4096 - 100, "rd", ADDR_STATUS, need=ST_STICKY),
             Action(P0 + 4096 * 4 + 1000, "wr", ADDR_CTRL, CTRL_STOP), Action(P0 + 4096 * 5 + 7000, "end")]
    res = simulate(Scenario(GEN, acts))
    st = _status(res, P0 + 3 * 4096 - 100)
    assert st.data & ST_STICKY == 0
    assert [f.map_number for f in res.frames] == [0, 1, 2, 3, 4]
