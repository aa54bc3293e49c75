# -----------------------------------------------------------------------------
# tests/test_model_doppler.py: single tone in its predicted bin
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from ddm_model import stimulus as S
from ddm_model.model import Action, Scenario, simulate
from ddm_model.config import (ADDR_CTRL, ADDR_NCO_FREQ, ADDR_NCO_PHASE, ADDR_PSHIFT, ADDR_SUBLEN,
                              CTRL_APPLY, CTRL_START, CTRL_STOP)


def _tone_map(residual, sublen, nco=0x40000000):
    gen = S.GenParams(code_seed=0, chip_len=1, code_kind=S.CODE_CONSTANT, code_mag=S.MAG_ONE,
                      delay=0, amp=1, car_freq=(nco + residual) & 0xFFFFFFFF, car_phase=0,
                      noise_seed=0, noise_amp=0, thresh=2)
    acts = [Action(100, "wr", ADDR_SUBLEN, sublen), Action(100, "wr", ADDR_NCO_FREQ, nco),
            Action(100, "wr", ADDR_NCO_PHASE, 0x12345678), Action(100, "wr", ADDR_PSHIFT, 6),
            Action(100, "wr", ADDR_CTRL, CTRL_APPLY), Action(400, "wr", ADDR_CTRL, CTRL_START),
            Action(6 + 4096 + 500, "wr", ADDR_CTRL, CTRL_STOP),
            Action(6 + 4096 + 32 * sublen + 7000, "end")]
    res = simulate(Scenario(gen, acts, lags=48))
    assert len(res.frames) == 1
    return res.frames[0].bins


@pytest.mark.parametrize("b", [0, 1, 5, 15, 16, 17, 26, 31])
def test_tone_in_predicted_bin(b):
    sublen = 128
    # Bin b holds b / (32 * SUBLEN) cycles a sample for b < 16, (b - 32) / (32 * SUBLEN) above.
    cycles = (b if b < 16 else b - 32) / (32.0 * sublen)
    residual = int(round(cycles * 2 ** 32)) & 0xFFFFFFFF
    bins = _tone_map(residual, sublen)
    assert (bins.argmax(axis=1) == b).all()
    # The tone dominates: every other bin is far below.
    peak = bins[:, b].astype(float)
    rest = np.delete(bins, b, axis=1).max(axis=1).astype(float)
    assert (peak > 20 * rest).all()


def test_positive_bins_are_above_the_nco():
    # A carrier above the NCO by 3 bins lands in bin 3, below it in bin 29.
    up = _tone_map(3 << 20, 128)
    down = _tone_map((-(3 << 20)) & 0xFFFFFFFF, 128)
    assert (up.argmax(axis=1) == 3).all()
    assert (down.argmax(axis=1) == 29).all()


def test_tone_at_longest_subblock():
    bins = _tone_map(7 * (1 << 15), 4096)
    assert (bins.argmax(axis=1) == 7).all()
