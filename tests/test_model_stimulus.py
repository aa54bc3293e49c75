# -----------------------------------------------------------------------------
# tests/test_model_stimulus.py: pinned values of the stimulus generator
# -----------------------------------------------------------------------------

import numpy as np

from ddm_model import stimulus as S


def test_hash_values():
    got = [int(v) for v in S.hash32(np.array([0, 1, 2, 0xFFFFFFFF, 0x12345678]))]
    assert got == [0, 1753845952, 3507691905, 1734902346, 4125564054]


def test_generator_values():
    p = S.GenParams(code_seed=0xFFFFFFFF, chip_len=7, code_kind=S.CODE_RANDOM, code_mag=S.MAG_RANDOM,
                    delay=5000, amp=3, car_freq=0xDEADBEEF, car_phase=0x12345678,
                    noise_seed=0xCAFEBABE, noise_amp=255, thresh=40)
    fi, fq, cr = S.generate(p, np.arange(1, 17))
    assert list(fi) == [2, 3, 0, 3, 3, 1, 0, 1, 3, 1, 3, 1, 3, 3, 1, 3]
    assert list(fq) == [1, 2, 1, 3, 3, 1, 3, 3, 1, 3, 1, 3, 1, 0, 3, 0]
    assert list(cr) == [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2]


def test_full_scale_pattern():
    p = S.GenParams(code_kind=S.CODE_CONSTANT, code_mag=S.MAG_THREE, amp=20, thresh=1)
    fi, fq, cr = S.generate(p, np.arange(1, 1000))
    assert (fi == 1).all() and (fq == 1).all() and (cr == 1).all()


def test_sign_magnitude_values():
    assert list(S.sm_value(np.array([0, 1, 2, 3]))) == [1, 3, -1, -3]
