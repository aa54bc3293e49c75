# -----------------------------------------------------------------------------
# tests/test_model_ddm64.py: the model's runs of the 64-lag derivative
# -----------------------------------------------------------------------------

import filecmp
import json
import os
import re
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from ddm_model import casefile  # noqa: E402
from ddm_model.config import ADDR_CTRL, ADDR_ID, ADDR_STATUS, CTRL_START, ST_APPLY_PENDING, ST_RUNNING  # noqa: E402
from ddm_model.model import Action, Scenario, simulate  # noqa: E402
from ddm_model.timing import CLK_UP_SPAN, DRAIN_SPAN, DUMP_SPAN, PASS_SPAN, AmbiguousTiming  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")



def _bench_size(name):
    """An array size of the bench (tb/ddm_tb.sv)."""
    with open(os.path.join(ROOT, "tb", "ddm_tb.sv")) as fh:
        return int(re.search(r"localparam int %s = (\d+);" % name, fh.read()).group(1))


MAX_WORDS = _bench_size("MAX_WORDS")
MAX_BEATS = _bench_size("MAX_BEATS")
MAX_FRAMES = _bench_size("MAX_FRAMES")
MAX_ACTIONS = _bench_size("MAX_ACTIONS")


def _runs():
    return [fn() for fn in gen_cases.RUNS_64]


def test_runs_are_the_design_files():
    with open(os.path.join(ROOT, "design_ddm64.json")) as fh:
        plusargs = json.load(fh)["bench"]["plusargs"]
    runs = _runs()
    assert ["+test=" + b.name for b in runs] == plusargs
    for b in runs:
        assert b.lags == 64 and b.stepping == "m1" and b.product == "ddm64"


def test_case_files_fit_the_bench():
    for name in os.listdir(CASES):
        if not name.startswith("l64_"):
            continue
        with open(os.path.join(CASES, name, "scenario.hex")) as fh:
            head = fh.readline()
            words = [int(line.split()[0], 16) for line in fh if line.strip()]
        assert "ddm64" in head and "64 lags" in head
        assert words[0] == casefile.MAGIC and words[1] == 64
        assert len(words) <= MAX_WORDS
        frames = words[19]
        beats = words[20 + 2 * frames]
        actions = words[21 + 2 * frames]
        assert frames <= MAX_FRAMES and beats <= MAX_BEATS and actions <= MAX_ACTIONS
        assert beats == frames * (64 * 16 + 1)


def test_overrun_case_files_are_the_generators(tmp_path):
    b = gen_cases.derivative(gen_cases.run_l64_overrun)()
    out = tmp_path / b.name
    casefile.write_case(str(out), b.name, b.scenario(), simulate(b.scenario()), b.tready0, b.peaks,
                        stepping=b.stepping, product=b.product)
    names = sorted(os.listdir(out))
    assert names == sorted(os.listdir(os.path.join(CASES, b.name)))
    for f in names:
        assert filecmp.cmp(out / f, os.path.join(CASES, b.name, f), shallow=False), f


def test_registers_read_the_derivative_id():
    b = gen_cases.derivative(gen_cases.run_m1_registers)()
    res = simulate(b.scenario())
    ids = [a for a in res.actions if a.op == "rd" and a.addr == ADDR_ID]
    assert ids and all(a.data == 0xDD4D4002 for a in ids)
    for f in res.frames:
        assert len(f.beats(64)) == 1025
        assert (f.status_word(64) >> 40) & 0xFF == 0x40


def test_frames_reach_lag_63_and_the_last_words():
    res = simulate(gen_cases.derivative(gen_cases.run_workload)().scenario())
    for f in res.frames:
        assert f.bins.shape == (64, 32)
        assert f.bins[63].any()
        beats = f.beats(64)
        assert beats[1023][2] == int(f.bins[63, 30]) | (int(f.bins[63, 31]) << 32)


def test_one_loss_each_side_of_the_bound():
    """DR-22: below SUBLEN_ONE_MAP the map after the lost one is flagged too, at the
    bound only the lost map; the lost map holds zeros only."""
    res = simulate(gen_cases.derivative(gen_cases.run_l64_overrun)().scenario())
    sublen = {2: gen_cases.SUBLEN_ONE_MAP - 1, 3: gen_cases.SUBLEN_ONE_MAP}
    for run, flagged in ((2, [2, 3]), (3, [2])):
        frames = [f for f in res.frames if f.run == run]
        assert [f.map_number for f in frames] == list(range(6))
        assert [f.map_number for f in frames if f.overrun] == flagged
        assert not frames[2].bins.any() and frames[2].alt_bins is None
        assert res.runs[run].periods[0].cfg.sublen == sublen[run]
        assert res.runs[run].periods[0].cfg.nint == 1
    below = [f for f in res.frames if f.run == 2][3]
    assert below.alt_bins is not None and not below.alt_bins.any()


def test_overrun_events_of_one_loss():
    res = simulate(gen_cases.derivative(gen_cases.run_l64_overrun)().scenario())
    kinds = [(e.detail.split()[1], e.detail.split()[3]) for e in res.events if e.kind == "overrun"]
    assert kinds.count(("2", "2")) == 1 and kinds.count(("2", "3")) == 1
    assert kinds.count(("3", "2")) == 1 and ("3", "3") not in kinds


def test_frame_after_a_lost_first_integration_allows_the_pass():
    """The frame sent by the drain that follows the read-only pass may end a pass later."""
    res = simulate(gen_cases.derivative(gen_cases.run_l64_overrun)().scenario())
    frames = [f for f in res.frames if f.run == 3]
    span = DUMP_SPAN + DRAIN_SPAN + PASS_SPAN
    assert frames[2].hi - frames[2].lo >= span
    assert frames[4].hi - frames[4].lo < span


def _restart(delay):
    acts = [Action(1000, "rst_n", count=40), Action(1040 + delay, "wr", ADDR_CTRL, CTRL_START),
            Action(20000, "end")]
    gen = gen_cases.gnss(0x1234, 21, 0, 0)
    return simulate(Scenario(gen, acts, lags=64, rst_release=16, preset_release=16))


def test_start_right_after_rst_n_is_refused():
    with pytest.raises(AmbiguousTiming):
        _restart(1)
    res = _restart(CLK_UP_SPAN)
    assert len(res.runs) == 1


def test_reload_after_rst_n_reads_as_apply_pending():
    acts = [Action(1000, "rst_n", count=40), Action(1041, "rd", ADDR_STATUS, need=ST_RUNNING),
            Action(1300, "rd", ADDR_STATUS, need=ST_APPLY_PENDING), Action(1400, "end")]
    res = simulate(Scenario(gen_cases.gnss(0x1234, 21, 0, 0), acts, lags=64, rst_release=16, preset_release=16))
    first, late = [a for a in res.actions if a.op == "rd"]
    assert not first.mask & ST_APPLY_PENDING and first.mask & ST_RUNNING and not first.data & ST_RUNNING
    assert late.mask & ST_APPLY_PENDING and not late.data & ST_APPLY_PENDING


def test_running_is_open_right_after_presetn():
    res = simulate(gen_cases.derivative(gen_cases.run_dr6, first=True)().scenario())
    acts = res.actions
    pulse = [i for i, a in enumerate(acts) if a.op == "presetn"][-1]
    first = acts[pulse + 1]
    assert first.op == "rd" and first.addr == ADDR_STATUS
    assert not first.mask & ST_RUNNING and first.data == 0
    later = [a for a in acts[pulse + 1:] if a.op == "rd" and a.addr == ADDR_STATUS][1]
    assert later.mask & ST_RUNNING and later.data & ST_RUNNING


def test_dr7_case_files_are_the_generators(tmp_path):
    """run_dr7 is split_losses and lost_records: its 48-lag case files stay as they are."""
    b = gen_cases.run_dr7(48)
    out = tmp_path / b.name
    casefile.write_case(str(out), b.name, b.scenario(), simulate(b.scenario()), b.tready0, b.peaks)
    for f in sorted(os.listdir(out)):
        assert filecmp.cmp(out / f, os.path.join(CASES, b.name, f), shallow=False), f
