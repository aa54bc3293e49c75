# -----------------------------------------------------------------------------
# tests/test_model_epoch.py: epoch alignment of a run
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from ddm_model import datapath
from ddm_model import stimulus as S
from ddm_model.config import ADDR_CTRL, ADDR_NINT, ADDR_SUBLEN, CTRL_APPLY, CTRL_START, CTRL_STOP
from ddm_model.model import Action, Scenario, simulate
from ddm_model.timing import AmbiguousTiming

GEN = S.GenParams(code_seed=11, chip_len=2, delay=3, amp=4, car_freq=0x00300000, noise_seed=5,
                  noise_amp=40, thresh=12)


def _run(start, rst_release=4, lags=48, end_extra=13000):
    acts = [Action(100, "wr", ADDR_SUBLEN, 128), Action(100, "wr", ADDR_NINT, 1),
            Action(100, "wr", ADDR_CTRL, CTRL_APPLY), Action(start, "wr", ADDR_CTRL, CTRL_START),
            Action(start + 5000, "wr", ADDR_CTRL, CTRL_STOP), Action(start + 5000 + end_extra, "end")]
    return simulate(Scenario(GEN, acts, lags=lags, rst_release=rst_release))


@pytest.mark.parametrize("start,epoch", [(300, 4096), (4000, 4096), (4200, 8192), (9000, 12288)])
def test_epoch_is_next_multiple(start, epoch):
    res = _run(start)
    run = res.runs[0]
    assert run.epoch == epoch
    assert run.periods[0].start == epoch
    # Sample 0 is taken at the second rising edge after the reset release.
    assert run.base == 4 + 2


def test_start_too_near_an_epoch_is_refused():
    with pytest.raises(AmbiguousTiming):
        _run(4096 + 6 - 30)


def test_reset_release_moves_the_epoch():
    a = _run(300, rst_release=4)
    b = _run(300 + 50, rst_release=54)
    assert a.runs[0].base + 50 == b.runs[0].base
    assert a.runs[0].epoch == b.runs[0].epoch


def test_first_subblock_uses_samples_from_the_epoch():
    # The map depends on exactly which samples form each sub-block: recompute the first
    # integration's dump of one lag from the pins at cycles base + epoch + n.
    lags = 48
    res = _run(300, lags=lags)
    run = res.runs[0]
    e = run.epoch
    g = np.arange(run.base + e, run.base + e + 32 * 128)
    fe_i, fe_q, _ = S.generate(GEN, g)
    _, _, cr = S.generate(GEN, np.arange(run.base + e - (lags - 1), run.base + e + 32 * 128))
    k = datapath.nco_index(0, 0, 32 * 128)
    w_i, w_q = datapath.wipe(fe_i, fe_q, k)
    x_i, x_q, _ = datapath.correlate(w_i, w_q, S.sm_value(cr), 128, lags)
    p, _ = datapath.doppler_power(x_i, x_q, 0)
    assert np.array_equal(p, res.frames[0].bins)
    # One sample later gives another map.
    fe_i2, fe_q2, _ = S.generate(GEN, g + 1)
    w_i2, w_q2 = datapath.wipe(fe_i2, fe_q2, k)
    x_i2, _, _ = datapath.correlate(w_i2, w_q2, S.sm_value(cr), 128, lags)
    assert not np.array_equal(x_i2, x_i)


def test_nco_reloads_at_every_period():
    # phase(n) = phase_init + (n - n0) * freq for the period starting at n0.
    k = datapath.nco_index(0xF0000000, 0x10000000, 4)
    assert list(k) == [15, 0, 1, 2]
