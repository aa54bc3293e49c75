# -----------------------------------------------------------------------------
# tests/test_model_m1.py: the model's stepping m1 (IE_BINSAT, ID 0x02)
# -----------------------------------------------------------------------------

import filecmp
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from ddm_model import casefile  # noqa: E402
from ddm_model.config import (  # noqa: E402
    ADDR_CTRL, ADDR_ID, ADDR_STATUS, CTRL_IE_BINSAT, CTRL_IE_SAT, ST_BIN_SAT, id_value, ie_mask,
)
from ddm_model.model import Model, simulate  # noqa: E402
from ddm_model.timing import AmbiguousTiming  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def test_id_version_by_stepping():
    assert id_value(48, "base") & 0xFF == 0x01
    assert id_value(48, "m1") & 0xFF == 0x02
    assert id_value(48, "m1") >> 8 == id_value(48, "base") >> 8
    with pytest.raises(ValueError):
        id_value(48, "m3")


def test_ie_mask_by_stepping():
    assert ie_mask("base") == 0xF00
    assert ie_mask("m1") == 0x1F00


def _reads(res, addr):
    return [a for a in res.actions if a.op == "rd" and a.addr == addr]


def test_m1_registers_reads():
    res = simulate(gen_cases.run_m1_registers(48).scenario())
    ids = _reads(res, ADDR_ID)
    assert ids and all(a.data & 0xFF == 0x02 and a.mask == 0xFFFFFFFF for a in ids)
    ctrl = [a.data for a in _reads(res, ADDR_CTRL)]
    assert ctrl[0] == 0                                  # after reset
    assert ctrl[1] == 0x1F00                             # after 0xFFFFFFF8: bits 31:13 read 0
    assert ctrl[2] == 0x1F00                             # START with STOP refused: bit 12 kept
    assert ctrl[-1] == 0                                 # after presetn
    # Every refused CTRL write is followed by a read that shows the bits it found.
    acts = res.actions
    refused = [i for i, a in enumerate(acts) if a.op == "wr" and a.addr == ADDR_CTRL and a.err]
    assert len(refused) == 6
    kept_one = kept_zero = 0
    for i in refused:
        before = [a for a in acts[:i] if a.op == "wr" and a.addr == ADDR_CTRL and not a.err][-1]
        after = next(a for a in acts[i:] if a.op == "rd" and a.addr == ADDR_CTRL)
        assert after.data == before.data & 0x1F00
        if acts[i].data & CTRL_IE_BINSAT != before.data & CTRL_IE_BINSAT:
            if before.data & CTRL_IE_BINSAT:
                kept_one += 1
            else:
                kept_zero += 1
    assert kept_one >= 3 and kept_zero >= 3


def test_base_registers_unchanged():
    """The base run keeps bit 12 out of CTRL's read-back and ID version 0x01."""
    res = simulate(gen_cases.run_registers(48).scenario())
    assert _reads(res, ADDR_CTRL)[1].data == 0xF00
    assert all(a.data & 0xFF == 0x01 for a in _reads(res, ADDR_ID))


def test_m1_irq_levels():
    res = simulate(gen_cases.run_m1_irq(48).scenario())
    acts = res.actions
    levels = []
    for i, a in enumerate(acts):
        if a.op == "irq":
            ie = [w for w in acts[:i] if w.op == "wr" and w.addr == ADDR_CTRL and not w.err][-1].data
            levels.append((ie & (CTRL_IE_SAT | CTRL_IE_BINSAT), a.data))
    s, bs = CTRL_IE_SAT, CTRL_IE_BINSAT
    assert levels == [
        (bs, 1),                                          # after the clear that meets the set
        (0, 0), (s, 1), (s | bs, 1), (bs, 1),             # BIN_SAT alone
        (bs, 0), (s | bs, 0), (s, 0), (0, 0),             # BIN_SAT cleared
        (bs, 0), (s | bs, 1), (bs, 0),                    # ACC_SAT and FFT_SAT alone
        (s | bs, 0),                                      # all cleared
    ]
    meet = [a for a in acts if a.op == "wr" and a.meets]
    assert len(meet) == 1 and meet[0].cycle == gen_cases.MEET_BIN_SAT


def test_plain_clear_at_the_meeting_is_uncertain():
    """Without the claim that the write meets the event, the model cannot tell whether
    BIN_SAT reads 1 after it: the event's window covers the write."""
    b = gen_cases.run_m1_irq(48, meet=0)
    b.wr(gen_cases.MEET_BIN_SAT, ADDR_STATUS, ST_BIN_SAT)
    with pytest.raises(AmbiguousTiming):
        simulate(b.scenario())


def test_meet_outside_the_event_is_refused():
    b = gen_cases.run_m1_irq(48, meet=2000)
    with pytest.raises(AmbiguousTiming):
        simulate(b.scenario())


def test_base_irq_ignores_bit_12():
    b = gen_cases.run_m1_irq(48)
    b.stepping = "base"
    m = Model(b.scenario())
    assert 12 not in m.ie_sig


def test_other_base_runs_equal_in_m1(tmp_path):
    """Every base run but registers writes the same case files with the m1 model: their
    expectations do not change in m1, so design_m1.json runs them as they are."""
    for fn in gen_cases.RUNS:
        b = fn(48)
        if b.name == "registers":
            continue
        b.stepping = "m1"
        out = tmp_path / b.name
        casefile.write_case(str(out), b.name, b.scenario(), simulate(b.scenario()), b.tready0, b.peaks)
        for f in os.listdir(out):
            assert filecmp.cmp(out / f, os.path.join(CASES, b.name, f), shallow=False), (b.name, f)


def test_m1_case_files_are_the_generators(tmp_path):
    for fn in gen_cases.RUNS_M1:
        b = fn(48)
        out = tmp_path / b.name
        casefile.write_case(str(out), b.name, b.scenario(), simulate(b.scenario()), b.tready0, b.peaks,
                            stepping=b.stepping)
        names = sorted(os.listdir(out))
        assert names == sorted(os.listdir(os.path.join(CASES, b.name)))
        for f in names:
            assert filecmp.cmp(out / f, os.path.join(CASES, b.name, f), shallow=False), (b.name, f)
        with open(out / "scenario.hex") as fh:
            assert "stepping m1" in fh.readline()
