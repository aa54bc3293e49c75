# -----------------------------------------------------------------------------
# tests/test_model_status.py: sticky STATUS bits around clears and stalls
# -----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from ddm_model.config import ADDR_STATUS, ST_FFT_SAT  # noqa: E402
from ddm_model.model import simulate  # noqa: E402
from ddm_model.signal import Signal  # noqa: E402


def test_clear_inside_event_window_is_uncertain():
    sticky = Signal("sticky", 0, causal=False)
    sticky.change(100, 300, 1)
    sticky.change(200, 210, 0, order=5)
    assert sticky.value(400, 410, order=6) is None


def test_clear_after_event_window_reads_zero():
    sticky = Signal("sticky", 0, causal=False)
    sticky.change(100, 150, 1)
    sticky.change(200, 210, 0, order=5)
    assert sticky.value(400, 410, order=6) == 0


def test_pending_flag_keeps_causal_order():
    pending = Signal("pending", 0)
    pending.change(100, 108, 1, order=3)
    pending.change(105, 160, 0)
    assert pending.value(200, 210) == 0


def test_fft_sat_clear_during_stall():
    b = gen_cases.run_fullscale(48)
    res = simulate(b.scenario())
    stall = [a for a in res.actions if a.op == "tready" and a.mode == gen_cases.RX_LOW][-1]
    reads = [a for a in res.actions if a.op == "rd" and a.addr == ADDR_STATUS and stall.cycle < a.cycle < stall.cycle + 1200]
    before = [a for a in reads if a.cycle == stall.cycle + 100]
    after = [a for a in reads if a.cycle > stall.cycle + 200]
    assert before and before[0].mask & ST_FFT_SAT and before[0].data & ST_FFT_SAT
    assert len(after) == 2
    for a in after:
        assert a.mask & ST_FFT_SAT and not a.data & ST_FFT_SAT
