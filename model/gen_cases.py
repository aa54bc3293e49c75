#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model/gen_cases.py: writes the bench runs into tests/cases
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ddm_model import casefile  # noqa: E402
from ddm_model import stimulus as S  # noqa: E402
from ddm_model.config import (  # noqa: E402
    ADDR_APPLIED_SEQ, ADDR_CFG_SEQ, ADDR_CTRL, ADDR_ID, ADDR_NCO_FREQ, ADDR_NCO_PHASE,
    ADDR_NINT, ADDR_PSHIFT, ADDR_STATUS, ADDR_SUBLEN, CTRL_APPLY, CTRL_IE_BINSAT, CTRL_IE_IDLE,
    CTRL_IE_MAP, CTRL_IE_OVERRUN, CTRL_IE_SAT, CTRL_START, CTRL_STOP,
    ST_ACC_SAT, ST_APPLY_PENDING, ST_BIN_SAT, ST_CMD_PENDING, ST_FFT_SAT, ST_MAP_DONE, ST_OVERRUN, ST_RUNNING, ST_STICKY, Config,
)
from ddm_model.model import Action, Scenario, simulate  # noqa: E402
from ddm_model.timing import CLK_UP_SPAN  # noqa: E402

RST_RELEASE = 16
BASE = RST_RELEASE + 2          # clk cycle of sample 0 after the first reset
ALL_STATUS = ST_RUNNING | ST_APPLY_PENDING | ST_CMD_PENDING | ST_STICKY

# Receiver modes (doc/verification.rst, section 4).
RX_READY = 0
RX_RANDOM = 1
RX_AFTER_VALID = 2
RX_LOW = 3


def epoch_cycle(k, base=BASE):
    """clk cycle of sample 4096 * k."""
    return base + 4096 * k


def peak_bin(residual_word, sublen):
    """Bin of a residual carrier (signal above the NCO by residual_word / 2^32 cycles
    a sample): doc/interface.rst section 2, b / (32 * SUBLEN) cycles a sample."""
    r = residual_word & 0xFFFFFFFF
    if r >= 1 << 31:
        r -= 1 << 32
    return int(round(r * 32 * sublen / 2.0 ** 32)) % 32


class Builder:
    """Collects the steps of one bench run."""

    def __init__(self, name, gen, lags, tready=(RX_READY, 0, 0), stepping="base"):
        self.name = name
        self.stepping = stepping
        self.gen = gen
        self.lags = lags
        self.tready0 = tready
        self.acts = []
        self.overruns = []
        self.merged = []
        self.splits = []
        self.abandons = []
        self.peaks = None
        self.product = None

    def add(self, cycle, op, **kw):
        self.acts.append(Action(cycle=cycle, op=op, **kw))

    def wr(self, cycle, addr, data, meets=""):
        self.add(cycle, "wr", addr=addr, data=data, meets=meets)

    def rd(self, cycle, addr, need=0):
        self.add(cycle, "rd", addr=addr, need=need)

    def status(self, cycle, need=ALL_STATUS):
        self.rd(cycle, ADDR_STATUS, need)

    def configure(self, cycle, cfg, ie=0):
        """Write the six shadows and APPLY, back to back."""
        self.wr(cycle, ADDR_CFG_SEQ, cfg.seq)
        self.wr(cycle, ADDR_NCO_FREQ, cfg.freq)
        self.wr(cycle, ADDR_NCO_PHASE, cfg.phase)
        self.wr(cycle, ADDR_SUBLEN, cfg.sublen)
        self.wr(cycle, ADDR_NINT, cfg.nint)
        self.wr(cycle, ADDR_PSHIFT, cfg.pshift)
        self.wr(cycle, ADDR_CTRL, CTRL_APPLY | ie)

    def start(self, cycle, ie=0):
        self.wr(cycle, ADDR_CTRL, CTRL_START | ie)

    def stop(self, cycle, ie=0):
        self.wr(cycle, ADDR_CTRL, CTRL_STOP | ie)

    def tready(self, cycle, mode, prob=0, seed=0):
        self.add(cycle, "tready", mode=mode, prob=prob, seed=seed)

    def irq(self, cycle):
        self.add(cycle, "irq")

    def irq_after(self, cycle, frame):
        self.add(cycle, "irq_after", count=frame)

    def frames(self, cycle):
        self.add(cycle, "frames")

    def tvalid(self, cycle, level):
        self.add(cycle, "tvalid", data=level)

    def stalled(self, cycle):
        self.add(cycle, "stalled")

    def rst_n(self, cycle, low_cycles):
        self.add(cycle, "rst_n", count=low_cycles)

    def presetn(self, cycle, low_pclk):
        self.add(cycle, "presetn", count=low_pclk)

    def presetn_hold(self, cycle, low_pclk):
        self.add(cycle, "presetn_hold", count=low_pclk)

    def end(self, cycle):
        self.add(cycle, "end")

    def scenario(self):
        return Scenario(self.gen, self.acts, lags=self.lags, rst_release=RST_RELEASE,
                        preset_release=RST_RELEASE, overruns=self.overruns, merged=self.merged,
                        name=self.name, stepping=self.stepping, splits=self.splits)


def gnss(seed, delay, residual, nco, amp=5, noise=48, thresh=16, chip_len=3):
    """A GNSS-like reflection: random code, carrier at nco + residual, noise."""
    return S.GenParams(code_seed=seed, chip_len=chip_len, code_kind=S.CODE_RANDOM,
                       code_mag=S.MAG_RANDOM, delay=delay, amp=amp,
                       car_freq=(nco + residual) & 0xFFFFFFFF, car_phase=seed * 0x01234567 & 0xFFFFFFFF,
                       noise_seed=seed * 7 + 1, noise_amp=noise, thresh=thresh)


BIN_WORD_128 = 1 << 20          # one bin at SUBLEN 128: 2^32 / (32 * 128)
NCO_A = 0x1999999A              # about 0.1 cycle a sample


# --------------------------------------------------------------------- the runs
def run_workload(lags):
    """Ordinary operation, sub-block 128, integration counts 1 then 3; drain figure."""
    b = Builder("workload", gnss(0x1234, 21, 3 * BIN_WORD_128, NCO_A), lags)
    a = Config(seq=0x0101, freq=NCO_A, phase=0x10000000, sublen=128, nint=1, pshift=2)
    c = a.with_(seq=0x0102, nint=3, pshift=3)
    p = [epoch_cycle(1) + 4096 * i for i in range(4)]        # P0..P3 start (NINT 1)
    b.configure(100, a, CTRL_IE_MAP)
    b.start(400, CTRL_IE_MAP)
    b.status(epoch_cycle(1) + 500, ST_RUNNING)
    b.configure(p[2] + 2000, c, CTRL_IE_MAP)                # P3 onwards uses c
    p4 = p[3] + 12288
    b.stop(p4 + 6000, CTRL_IE_MAP)                           # P4 is the last period
    done = p4 + 12288 + 6200
    b.irq(done)
    b.status(done)
    b.frames(done)
    b.end(done + 200)
    return b


def run_dr1(lags):
    """DR-1: power shift and integration count change between periods, with a new
    CFG_SEQ for each; every map is compared bin for bin. Directed case B of
    doc/verification.rst section 6: each map, the last one sent by the stop pass
    included, carries its own map number and CFG_SEQ."""
    b = Builder("dr1_config", gnss(0x2468, 40, (-4 * BIN_WORD_128) & 0xFFFFFFFF, 0x0A3D70A4, amp=6), lags)
    base = Config(freq=0x0A3D70A4, phase=0x80000000, sublen=128)
    c0 = base.with_(seq=0x11, nint=2, pshift=4)
    c1 = base.with_(seq=0x12, nint=3, pshift=6)
    c2 = base.with_(seq=0x13, nint=1, pshift=0)
    c3 = base.with_(seq=0x14, nint=2, pshift=5)
    p0 = epoch_cycle(1)
    p1 = p0 + 8192
    p2 = p1 + 12288
    p3 = p2 + 4096
    b.configure(100, c0)
    b.start(400)
    b.configure(p0 + 3000, c1)
    b.status(p0 + 3300, ST_APPLY_PENDING)
    b.rd(p0 + 3300, ADDR_APPLIED_SEQ)
    b.configure(p1 + 5000, c2)
    b.configure(p2 + 2000, c3)
    b.stop(p3 + 2000)
    end = p3 + 8192 + 6200
    b.status(end)
    b.frames(end)
    b.end(end + 100)
    return b


def run_dr2(lags):
    """DR-2: first map from reset, stop (last map once, before idle), a stop before the
    epoch, a stop while idle, and a restart (no beat before its first map)."""
    b = Builder("dr2_startstop", gnss(0x3579, 63, 7 * BIN_WORD_128, 0x7FFF0000, amp=5), lags)
    c = Config(seq=0x21, freq=0x7FFF0000, phase=0, sublen=128, nint=1, pshift=1)
    b.status(60)
    b.frames(80)
    b.configure(100, c, CTRL_IE_IDLE)
    b.start(400, CTRL_IE_IDLE)
    p = [epoch_cycle(1) + 4096 * i for i in range(4)]
    b.irq(p[2] + 500)                                        # no IDLE_DONE while running
    b.stop(p[2] + 1000, CTRL_IE_IDLE)                         # P2 is the last period
    t = p[3] + 6200
    b.irq_after(t, 2)                                        # idle only after the last map
    b.status(t)
    b.frames(t)
    b.wr(t + 100, ADDR_STATUS, ST_STICKY)
    b.stop(t + 300, CTRL_IE_IDLE)                            # stop while idle: no effect
    b.status(t + 600)
    b.irq(t + 600)
    # Start, then stop before the epoch: back to idle, no beat.
    ts = t + 1000
    b.start(ts, CTRL_IE_IDLE)
    b.stop(ts + 200, CTRL_IE_IDLE)
    b.status(ts + 500, ST_RUNNING | ST_CMD_PENDING)
    b.frames(ts + 600)
    b.wr(ts + 700, ADDR_STATUS, ST_STICKY)
    b.irq(ts + 800)
    # Restart with a new CFG_SEQ, applied while idle.
    b.configure(ts + 2000, c.with_(seq=0x22, pshift=2), CTRL_IE_IDLE)
    tr = ts + 2500
    b.start(tr, CTRL_IE_IDLE)
    e = -(-(tr + 60 - BASE) // 4096)
    q0 = epoch_cycle(e)
    b.frames(q0 + 4096 + 2000)                               # no map of the new run yet
    b.stop(q0 + 4096 + 1000, CTRL_IE_IDLE)                    # Q1 is the last period
    t2 = q0 + 8192 + 6200
    b.irq_after(t2, 4)
    b.status(t2)
    b.frames(t2)
    b.end(t2 + 100)
    return b


def run_dr3(lags):
    """DR-3: a receiver that raises tready only after tvalid, random tready, and tready
    held low for a while in mid-frame (tvalid rises and holds)."""
    b = Builder("dr3_tready", gnss(0x4680, 5, 9 * BIN_WORD_128, 0xF0000000, amp=6),
                lags, tready=(RX_AFTER_VALID, 0, 0))
    c = Config(seq=0x31, freq=0xF0000000, phase=0x40000000, sublen=128, nint=1, pshift=2)
    b.configure(100, c)
    b.start(400)
    p = [epoch_cycle(1) + 4096 * i for i in range(10)]
    b.tready(p[4] + 100, RX_RANDOM, prob=150, seed=0x5EED)
    b.tready(p[6] + 300, RX_LOW)                             # inside the frame of map 4
    b.stalled(p[6] + 1050)
    b.tready(p[6] + 1100, RX_RANDOM, prob=150, seed=0x5EED)
    b.tready(p[7] + 100, RX_READY)
    b.stop(p[7] + 1000)                                      # P7 is the last period
    t = p[8] + 6200
    b.status(t)
    b.frames(t)
    b.end(t + 100)
    return b


def run_dr4(lags):
    """DR-4: shadows written without APPLY change nothing; a set whose writes straddle a
    period boundary and whose APPLY comes later is used for the whole next period."""
    b = Builder("dr4_apply", gnss(0x5791, 12, 2 * (1 << 19), 0x33333333, amp=4), lags)
    a = Config(seq=0x41, freq=0x33333333, phase=0x0F000000, sublen=256, nint=1, pshift=8)
    b.configure(100, a, CTRL_IE_MAP)
    b.start(400, CTRL_IE_MAP)
    p0 = epoch_cycle(1)
    p1 = p0 + 8192
    p2 = p1 + 8192
    p3 = p2 + 8192
    p4 = p3 + 4096
    b.wr(p1 + 2700, ADDR_SUBLEN, 128)                        # shadow only, before the boundary
    b.rd(p1 + 2800, ADDR_SUBLEN)
    b.rd(p1 + 2800, ADDR_APPLIED_SEQ)
    b.wr(p2 + 1500, ADDR_PSHIFT, 0)                          # after the boundary
    b.wr(p2 + 1500, ADDR_CFG_SEQ, 0x42)
    b.wr(p2 + 1500, ADDR_CTRL, CTRL_APPLY | CTRL_IE_MAP)
    b.status(p2 + 1500, ST_APPLY_PENDING)                    # right after APPLY
    b.status(p2 + 3000, ST_APPLY_PENDING | ST_RUNNING)       # waits for the period start
    b.rd(p2 + 3000, ADDR_APPLIED_SEQ)
    b.wr(p2 + 3200, ADDR_CTRL, CTRL_APPLY | CTRL_IE_MAP)      # refused: a bundle is pending
    b.rd(p2 + 3300, ADDR_APPLIED_SEQ)
    b.status(p3 + 1000, ST_APPLY_PENDING | ST_RUNNING)       # taken at the period start
    b.wr(p3 + 1200, ADDR_NINT, 2)                            # shadow only
    b.stop(p4 + 1000, CTRL_IE_MAP)                            # P4 is the last period
    t = p4 + 4096 + 6200
    b.status(t)
    b.irq(t)
    b.frames(t)
    b.end(t + 100)
    return b


def run_dr5(lags):
    """DR-5: a single tone lands in the bin that doc/interface.rst predicts: +5 for two
    periods, then -6 (bin 26) after a new NCO frequency; order checked beat by beat."""
    car = 0x23456789
    gen = S.GenParams(code_seed=0, chip_len=1, code_kind=S.CODE_CONSTANT, code_mag=S.MAG_ONE,
                      delay=0, amp=1, car_freq=car, car_phase=0x08000000, noise_seed=0,
                      noise_amp=0, thresh=2)
    b = Builder("dr5_tone", gen, lags)
    f1 = (car - 5 * BIN_WORD_128) & 0xFFFFFFFF
    f2 = (car + 6 * BIN_WORD_128) & 0xFFFFFFFF
    c1 = Config(seq=0x51, freq=f1, phase=0x30000000, sublen=128, nint=1, pshift=4)
    c2 = c1.with_(seq=0x52, freq=f2)
    b.configure(100, c1)
    b.start(400)
    p = [epoch_cycle(1) + 4096 * i for i in range(5)]
    b.configure(p[1] + 1000, c2)                              # P2 and P3 use c2
    b.stop(p[3] + 1000)
    t = p[4] + 6200
    b.frames(t)
    b.end(t + 100)
    b.peaks = [peak_bin(car - f1, 128), peak_bin(car - f1, 128), peak_bin(car - f2, 128), peak_bin(car - f2, 128)]
    return b


def run_dr6(lags, first=False):
    """DR-6: rst_n alone during a run (the run and its maps lost, no false event, the
    applied set reloaded rather than the shadows, NCO_FREQ among them), then presetn
    alone during the next run: with a bundle waiting in the clk domain, with a STOP and
    with an APPLY in flight, and with nothing in flight (registers reset, the run goes on
    with its configuration, no false stop, no map lost); last, presetn with a START in
    flight while idle (no false start). Directed cases C and D of doc/verification.rst
    section 6. With first, a last run adds an access in the first cycle after each
    reset (first_accesses)."""
    b = Builder("dr6_resets", gnss(0x6802, 33, (-2 * BIN_WORD_128) & 0xFFFFFFFF, 0x55555555, amp=5), lags)
    a = Config(seq=0x61, freq=0x55555555, phase=0x20000000, sublen=128, nint=3, pshift=2)
    b.configure(100, a, CTRL_IE_MAP)
    b.start(400, CTRL_IE_MAP)
    p0 = epoch_cycle(1)
    p1 = p0 + 12288
    # Map 0 streams from p1 + 4096 to about p1 + 7200.
    b.wr(p1 + 7600, ADDR_PSHIFT, 7)                          # shadows that are never applied
    b.wr(p1 + 7600, ADDR_CFG_SEQ, 0x62)
    b.wr(p1 + 7600, ADDR_NCO_FREQ, 0x5A5A5A5A)
    b.wr(p1 + 7800, ADDR_STATUS, ST_STICKY)
    b.irq(p1 + 8000)
    tr = p1 + 9600                                           # integration 2 of P1: no frame
    b.rst_n(tr, 40)
    b.tvalid(tr + 2, 0)
    b.status(tr + 12, ST_RUNNING)                            # RUNNING 0 within 4 pclk
    b.status(tr + 300)
    b.irq(tr + 300)
    b.rd(tr + 300, ADDR_APPLIED_SEQ)
    b.rd(tr + 300, ADDR_CFG_SEQ)
    b.rd(tr + 300, ADDR_PSHIFT)
    b.rd(tr + 300, ADDR_NCO_FREQ)
    b.frames(tr + 400)
    base2 = tr + 40 + 2
    b.start(tr + 1000, CTRL_IE_MAP)
    e = -(-(tr + 1000 + 60 - base2) // 4096)
    q0 = base2 + 4096 * e
    q1 = q0 + 12288
    q2 = q1 + 12288
    b.status(q0 + 1000, ST_RUNNING | ST_APPLY_PENDING | ST_CMD_PENDING)
    # presetn with a bundle waiting in the clk domain for the next period start: the
    # bundle is dropped, Q1 uses the set in use (CFG_SEQ 0x61, NINT 3, shift 2).
    b.configure(q0 + 3000, a.with_(seq=0x63, freq=0x56565656, nint=1, pshift=5), CTRL_IE_MAP)
    b.status(q0 + 3300, ST_APPLY_PENDING | ST_RUNNING)
    b.presetn(q0 + 5000, 3)
    b.status(q0 + 5100)
    b.rd(q0 + 5100, ADDR_APPLIED_SEQ)
    # presetn half a pclk period after a STOP: the command is dropped, the run goes on.
    b.stop(q0 + 8000)
    b.presetn(q0 + 8000, 2)
    b.status(q0 + 8100)
    # presetn half a pclk period after an APPLY: the bundle is dropped, Q2 uses 0x61.
    b.configure(q1 + 1000, a.with_(seq=0x64, nint=2, pshift=6))
    b.presetn(q1 + 1000, 2)
    b.status(q1 + 1100)
    b.rd(q1 + 1100, ADDR_APPLIED_SEQ)
    # presetn with nothing in flight: every register back to its reset value.
    tp = q1 + 9000                                           # integration 2 of Q1: no frame
    b.presetn(tp, 3)
    t = tp + 60
    b.status(t)
    b.irq(t)
    b.rd(t, ADDR_CTRL)
    b.rd(t, ADDR_CFG_SEQ)
    b.rd(t, ADDR_NCO_FREQ)
    b.rd(t, ADDR_NCO_PHASE)
    b.rd(t, ADDR_SUBLEN)
    b.rd(t, ADDR_NINT)
    b.rd(t, ADDR_PSHIFT)
    b.rd(t, ADDR_APPLIED_SEQ)
    b.wr(t + 200, ADDR_CTRL, CTRL_IE_MAP | CTRL_IE_IDLE)
    b.stop(q2 + 1000, CTRL_IE_MAP | CTRL_IE_IDLE)             # Q2 is the last period
    t2 = q2 + 12288 + 6200
    b.irq(t2)
    b.status(t2)
    b.frames(t2)
    # presetn half a pclk period after a START while idle: no run starts.
    b.start(t2 + 200)
    b.presetn(t2 + 200, 2)
    b.status(t2 + 300)
    t3 = t2 + 200 + 4096 + 1000                              # past the epoch the START would use
    b.status(t3)
    b.tvalid(t3, 0)
    b.frames(t3)
    if first:
        t3 = first_accesses(b, a.with_(seq=0x65, nint=1, pshift=3), t3 + 200)
    b.end(t3 + 100)
    return b


def first_accesses(b, c, t0):
    """Appends to dr6_resets (run l64_dr6_resets) a run with each reset alone in
    mid-run and an access in the first cycle after each.

    rst_n is pulsed while the drain of Q0's integration runs. In the first cycle after
    its release the bench reads STATUS (RUNNING and CMD_PENDING 0; APPLY_PENDING is
    open, since the reload of the applied set reads as pending), and a START follows in
    the first cycle at which the pclk side can see the clk domain out of reset
    (CLK_UP_SPAN); the run starts at the next epoch. In that run presetn is pulsed while
    the drain of Q0's integration runs, and the next transfer starts in the first pclk
    cycle after presetn rises: a STATUS read (every bit at its reset value, RUNNING
    open while its synchronizer refills), then a CFG_SEQ write, its read, ID and CTRL.
    Q1 is the last period; both maps are compared. Returns the cycle after the last
    checks."""
    b.configure(t0, c, CTRL_IE_MAP)
    b.start(t0 + 300, CTRL_IE_MAP)
    e = -(-(t0 + 300 + 60 - BASE) // 4096)
    q0 = epoch_cycle(e)
    tr = q0 + 4096 + 1000
    b.rst_n(tr, 40)
    b.tvalid(tr + 2, 0)
    b.status(tr + 41, ST_RUNNING | ST_CMD_PENDING)
    b.start(tr + 40 + CLK_UP_SPAN, CTRL_IE_MAP)
    b.status(tr + 40 + CLK_UP_SPAN, ST_CMD_PENDING)
    b.status(tr + 200, ST_CMD_PENDING | ST_APPLY_PENDING)
    base2 = tr + 40 + 2
    e = -(-(tr + 40 + CLK_UP_SPAN + 60 - base2) // 4096)
    r0 = base2 + 4096 * e
    b.status(r0 + 500, ST_RUNNING)
    tp = r0 + 4096 + 1000
    b.presetn(tp, 3)
    b.status(tp, ALL_STATUS & ~ST_RUNNING)
    b.wr(tp, ADDR_CFG_SEQ, 0x0066)
    b.rd(tp, ADDR_CFG_SEQ)
    b.rd(tp, ADDR_ID)
    b.rd(tp, ADDR_CTRL)
    b.status(tp + 100)
    b.stop(tp + 300)                                          # Q1 is the last period
    t = r0 + 8192 + 6200
    b.status(t)
    b.frames(t)
    return t


def run_dr7(lags):
    """DR-7: tready held low for about 3,000 cycles at sub-block 128: the drain of the
    first integration of period 1 is overrun; map 0 still arrives whole, map 1 lacks that
    integration in the lags from the split on and is marked, map 2 is exact. Then tready
    held low for about 7,000 cycles in period 3: its first integration is lost from a
    split lag on and its second, never drained, in every lag; map 2 still arrives whole,
    map 3 is marked, map 4 is exact. Directed case A of doc/verification.rst section 6.
    Last, a second run in which a map is never sent (lost_records, case F)."""
    b = Builder("dr7_overrun", gnss(0x7913, 50, 5 * BIN_WORD_128, 0x0CCCCCCD, amp=5), lags)
    c, t = split_losses(b)
    t = lost_records(b, c.with_(seq=0x72, nint=2), t + 200)
    b.end(t + 100)
    return b


def split_losses(b):
    """The first run of dr7_overrun (NINT 3, sub-block 128, its two stalls). Returns its
    configuration and the cycle of its last checks."""
    c = Config(seq=0x71, freq=0x0CCCCCCD, phase=0, sublen=128, nint=3, pshift=3)
    b.configure(100, c, CTRL_IE_OVERRUN)
    b.start(400, CTRL_IE_OVERRUN)
    p = [epoch_cycle(1) + 12288 * i for i in range(6)]
    b.tready(p[1] + 4096 + 1400, RX_LOW)
    b.stalled(p[1] + 8192 + 200)
    b.tready(p[1] + 8192 + 300, RX_READY)
    b.overruns.append((0, 1, 0))
    b.irq(p[1] + 8192 + 1500)
    b.status(p[1] + 8192 + 1500, ST_OVERRUN | ST_RUNNING)
    b.wr(p[2] + 1000, ADDR_STATUS, ST_OVERRUN)
    b.irq(p[2] + 1200)
    b.tready(p[3] + 4096 + 1400, RX_LOW)
    b.stalled(p[4] + 200)
    b.tready(p[4] + 300, RX_READY)
    b.overruns.append((0, 3, 0, (1,)))
    b.irq(p[4] + 3000)
    b.stop(p[4] + 5000, CTRL_IE_OVERRUN)                       # P4 is the last period
    t = p[5] + 6200
    b.status(t)
    b.frames(t)
    return c, t


def lost_records(b, c, t0, release=None, split=None):
    """Appends to dr7_overrun a second run with NINT 2 and a stall of about three
    integrations, which loses a map whose first integration was partly drained.

    Q0 to Q4 are its periods; the receiver holds tready low from the drain of Q1's
    first integration (sending map 0) into Q3's first integration. Q1's first
    integration is abandoned at a split lag, its second is lost (a record for map 1),
    and Q2's first is lost too. The release (TIE_RELEASE) is placed so that the drain
    becomes free in the very cycle of Q3's first dump write, the write that loses Q2's
    first integration: the loss merges with the waiting record first, so map 1 is never
    sent and map 2 holds Q2's second integration alone, marked. Map 0 still arrives
    whole; maps 3 and 4 equal the model. Returns the cycle after the run's checks."""
    b.configure(t0, c, CTRL_IE_OVERRUN)
    b.start(t0 + 300, CTRL_IE_OVERRUN)
    e = -(-(t0 + 300 + 60 - BASE) // 4096)
    q = [epoch_cycle(e) + c.period_samples * i for i in range(6)]
    b.tready(q[1] + 4096 + 1400, RX_LOW)
    b.stalled(q[2] + 4096)
    b.tready(q[3] + (TIE_RELEASE if release is None else release), RX_READY)
    b.overruns.append((1, 1, 0, (1,)))
    b.overruns.append((1, 2, split, (0,)))
    b.merged.append((1, 1, 1))
    b.stop(q[4] + 1000, CTRL_IE_OVERRUN)                      # Q4 is the last period
    t = q[5] + 6200
    b.status(t)
    b.irq(t)
    b.frames(t)
    return t


TIE_RELEASE = -120
"""Cycle, from the start of Q3 in lost_records, at which the receiver raises tready
again: the drain then becomes free in the cycle of Q3's first dump write of lag 0
(found on this RTL with a probe of the drain and the dump write; doc/verification.rst
section 6, case F)."""


def run_registers(lags, stepping="base"):
    """Registers: reset values, every field, every PSLVERR case of doc/interface.rst
    section 4, write-one-to-clear, interrupt enable and clear, commands with no effect.
    The input is full scale (3 + 3j, replica +3): the accumulators clamp all the time
    while idle, but no addition of the run's sub-blocks of 128 can clamp, so ACC_SAT and
    the maps' accumulator bit must stay 0 (events come from the run's integrations only).

    Stepping m1 (run m1_registers) adds CTRL bit 12 IE_BINSAT: 0 after reset and after
    presetn, written and read back alone and with the other bits (bits 31:13 read 0),
    and left as it was, 1 and 0, by each refused CTRL write (START with STOP, START or
    STOP while CMD_PENDING, APPLY while APPLY_PENDING); ID reads version 0x02. Stepping
    m2 (run m2_registers) is the same run, with ID version 0x03."""
    gen = S.GenParams(code_seed=0, chip_len=1, code_kind=S.CODE_CONSTANT, code_mag=S.MAG_THREE,
                      delay=0, amp=20, car_freq=0, car_phase=0, noise_seed=0, noise_amp=0, thresh=1)
    m1 = stepping in ("m1", "m2")
    bs = CTRL_IE_BINSAT if m1 else 0        # IE_BINSAT where m1 sets it
    b = Builder(stepping + "_registers" if m1 else "registers", gen, lags, stepping=stepping)
    t = 100
    # Reset values.
    for addr in (ADDR_ID, ADDR_CTRL, ADDR_CFG_SEQ, ADDR_NCO_FREQ, ADDR_NCO_PHASE, ADDR_SUBLEN,
                 ADDR_NINT, ADDR_PSHIFT, ADDR_APPLIED_SEQ):
        b.rd(t, addr)
    b.status(t)
    # Offsets not in the table.
    for addr in (0x028, 0x02C, 0x100, 0x800, 0xFFC):
        b.rd(t + 300, addr)
    for addr in (0x028, 0x3FC, 0xFFC):
        b.wr(t + 400, addr, 0xFFFFFFFF)
    # Read-only registers.
    b.wr(t + 500, ADDR_ID, 0)
    b.wr(t + 500, ADDR_APPLIED_SEQ, 0x1234)
    b.rd(t + 500, ADDR_ID)
    b.rd(t + 500, ADDR_APPLIED_SEQ)
    # Fields and their widths.
    b.wr(t + 700, ADDR_CFG_SEQ, 0xFFFFFFFF)
    b.wr(t + 700, ADDR_NCO_FREQ, 0xA5A5F00F)
    b.wr(t + 700, ADDR_NCO_PHASE, 0x5A5A0FF0)
    b.wr(t + 700, ADDR_PSHIFT, 0xFFFFFFFF)
    for addr in (ADDR_CFG_SEQ, ADDR_NCO_FREQ, ADDR_NCO_PHASE, ADDR_PSHIFT):
        b.rd(t + 700, addr)
    # SUBLEN range: 128 to 4,096.
    for v in (127, 0, 4097, 0x1FFF, 128, 4096, 1000):
        b.wr(t + 1000, ADDR_SUBLEN, v)
        b.rd(t + 1000, ADDR_SUBLEN)
    # NINT: 0 refused.
    for v in (0, 65535, 0, 1):
        b.wr(t + 1300, ADDR_NINT, v)
        b.rd(t + 1300, ADDR_NINT)
    # CTRL: interrupt enables read back, command bits read 0.
    b.wr(t + 1600, ADDR_CTRL, 0xFFFFFFF8)
    b.rd(t + 1600, ADDR_CTRL)
    b.wr(t + 1600, ADDR_CTRL, CTRL_START | CTRL_STOP | CTRL_IE_SAT)     # both: refused
    b.rd(t + 1600, ADDR_CTRL)
    b.wr(t + 1600, ADDR_CTRL, 0)
    b.rd(t + 1600, ADDR_CTRL)
    if m1:
        # START with STOP refused while IE_BINSAT is 0; IE_BINSAT alone, then cleared.
        b.wr(t + 1600, ADDR_CTRL, CTRL_START | CTRL_STOP | CTRL_IE_BINSAT)
        b.rd(t + 1600, ADDR_CTRL)
        b.wr(t + 1600, ADDR_CTRL, CTRL_IE_BINSAT)
        b.rd(t + 1600, ADDR_CTRL)
        b.wr(t + 1600, ADDR_CTRL, CTRL_IE_SAT)
        b.rd(t + 1600, ADDR_CTRL)
        b.wr(t + 1600, ADDR_CTRL, 0)
        b.rd(t + 1600, ADDR_CTRL)
    # STATUS: the read-only bits ignore writes.
    b.wr(t + 1800, ADDR_STATUS, 0xFFFFFFFF)
    b.status(t + 1800)
    # A valid set; APPLY, then APPLY again while it is pending (refused).
    cfg = Config(seq=0x0A5A, freq=0, phase=0x77777777, sublen=128, nint=2, pshift=2)
    b.configure(t + 2000, cfg, CTRL_IE_MAP | bs)
    b.wr(t + 2000, ADDR_CTRL, CTRL_APPLY | CTRL_IE_SAT)
    b.rd(t + 2000, ADDR_CTRL)
    if m1:
        # The same set applied again, IE_BINSAT 0; APPLY with IE_BINSAT refused.
        b.wr(t + 2150, ADDR_CTRL, CTRL_APPLY | CTRL_IE_MAP)
        b.wr(t + 2150, ADDR_CTRL, CTRL_APPLY | CTRL_IE_BINSAT)
        b.rd(t + 2150, ADDR_CTRL)
    b.configure(t + 2300, cfg.with_(seq=0x0A5B), CTRL_IE_MAP)
    b.status(t + 2300, ST_APPLY_PENDING)
    b.rd(t + 2500, ADDR_APPLIED_SEQ)
    b.status(t + 2500)
    # START; START and STOP again while it is in flight (refused, no effect on CTRL).
    ts = t + 3000
    b.stop(ts - 400, CTRL_IE_MAP | bs)                         # STOP while idle: no effect
    b.wr(ts - 400, ADDR_CTRL, CTRL_STOP | CTRL_IE_OVERRUN)     # refused: a command in flight
    b.rd(ts - 400, ADDR_CTRL)
    b.status(ts - 200)
    b.start(ts, CTRL_IE_MAP)
    b.wr(ts, ADDR_CTRL, CTRL_START | CTRL_IE_OVERRUN | bs)     # refused: a command in flight
    b.rd(ts, ADDR_CTRL)
    b.start(ts + 100, CTRL_IE_MAP)                             # while waiting for the epoch: no effect
    b.status(ts + 100, ST_CMD_PENDING)
    b.status(ts + 400, ST_CMD_PENDING)
    b.status(epoch_cycle(1) + 300, ST_RUNNING | ST_CMD_PENDING)
    p0 = epoch_cycle(1)
    p1 = p0 + 8192
    p2 = p1 + 8192
    b.start(p0 + 1000, CTRL_IE_MAP)                            # while running: no effect
    b.status(p0 + 1300, ST_RUNNING | ST_CMD_PENDING)
    # Map 0 streams from p1 + 4096; MAP_DONE raises irq; clearing it drops irq.
    b.irq(p1 + 7500)
    b.status(p1 + 7500)
    b.wr(p1 + 7600, ADDR_STATUS, ST_MAP_DONE)
    b.irq(p1 + 7700)
    b.status(p1 + 7700)
    b.stop(p2 + 1000, CTRL_IE_MAP)                             # P2 is the last period
    t2 = p2 + 8192 + 6200
    b.status(t2)
    b.irq(t2)
    b.wr(t2 + 100, ADDR_STATUS, ST_STICKY)
    b.status(t2 + 200)
    b.frames(t2 + 200)
    if m1:
        # presetn returns IE_BINSAT to 0, as the other enables.
        b.wr(t2 + 300, ADDR_CTRL, CTRL_IE_BINSAT | CTRL_IE_IDLE)
        b.rd(t2 + 300, ADDR_CTRL)
        b.presetn(t2 + 400, 3)
        b.rd(t2 + 500, ADDR_CTRL)
        b.rd(t2 + 500, ADDR_ID)
        b.end(t2 + 600)
        return b
    b.end(t2 + 300)
    return b


def run_fullscale(lags, stall=None):
    """Full scale: samples 3 + 3j and replica +3 with the carrier wiped off into a slow
    rotation, sub-block 1,000: the accumulators, the FFT and the bins all clamp.

    First a run of one integration a period is cut by rst_n while that integration is
    drained (the FFT clamping in every lag): the reset creates no event (STATUS cleared
    while rst_n is low stays clear), and an APPLY written while rst_n is low stays
    pending until the clk domain, out of reset, takes the set; the main run uses it.
    Last, a third run: FFT_SAT cleared during a stream stall (fft_sat_stall)."""
    gen = S.GenParams(code_seed=0, chip_len=1, code_kind=S.CODE_CONSTANT, code_mag=S.MAG_THREE,
                      delay=0, amp=20, car_freq=0, car_phase=0, noise_seed=0, noise_amp=0, thresh=1)
    b = Builder("fullscale", gen, lags)
    # Residual of 4 bins at SUBLEN 1,000: the NCO turns the constant sample.
    f = (-int(round(4 * 2.0 ** 32 / (32 * 1000)))) & 0xFFFFFFFF
    c = Config(seq=0xF5, freq=f, phase=0x60000000, sublen=1000, nint=4, pshift=0)
    c0 = c.with_(seq=0xF4, nint=1)
    b.configure(100, c0)
    b.start(400)
    e1 = epoch_cycle(1)
    # In the drain of P0's integration, in a cycle in which the FFT's registered clamp
    # flag is 1 (it is 1 in one cycle of eight while the FFT takes these frames).
    tr = e1 + 32000 + 799
    b.rst_n(tr, 300)
    b.status(tr + 40, ST_RUNNING)
    b.wr(tr + 60, ADDR_STATUS, ST_STICKY)                   # while rst_n is low
    b.configure(tr + 100, c, CTRL_IE_SAT)
    b.status(tr + 200, ST_APPLY_PENDING | ST_STICKY)
    b.irq(tr + 200)
    b.status(tr + 700)                                       # no event from the reset
    b.irq(tr + 700)
    b.rd(tr + 700, ADDR_APPLIED_SEQ)
    b.frames(tr + 700)
    base2 = tr + 300 + 2
    b.start(tr + 1000, CTRL_IE_SAT)
    e = -(-(tr + 1000 + 60 - base2) // 4096)
    p0 = base2 + 4096 * e
    b.status(p0 + 5000, ST_RUNNING)
    b.stop(p0 + 10000, CTRL_IE_SAT)
    t = p0 + 128000 + 6200
    b.irq(t)
    b.status(t)
    b.frames(t)
    # FFT_SAT through a stall: residual of 3 bins, one integration a period.
    f3 = (-int(round(3 * 2.0 ** 32 / (32 * 1000)))) & 0xFFFFFFFF
    t = fft_sat_stall(b, c.with_(seq=0xF6, freq=f3, nint=1), base2, t + 200, stall)
    b.end(t + 100)
    return b


def run_long(lags):
    """Sub-block 4,096 with the reset configuration (no APPLY): one period of one
    integration, streamed by the stop pass. The reflection is strong and one chip long,
    so that lag 22 alone clamps its accumulators (ACC_SAT and bit 33 of the map's status
    from a single lag)."""
    b = Builder("sublen4096", gnss(0x9135, 22, 3 * 32768, 0, amp=6, noise=32, thresh=8, chip_len=1), lags)
    b.rd(100, ADDR_SUBLEN)
    b.start(400)
    p0 = epoch_cycle(1)
    b.stop(p0 + 20000)
    t = p0 + 131072 + 6200
    b.status(t)
    b.frames(t)
    b.end(t + 100)
    return b


def run_bin_clamp(lags):
    """One bin clamp in a whole run, while the status event crossing is busy.

    A random code at full scale with the reflection at lag 22 alone, sub-block 1,000,
    four integrations, power shift 0: only lag 22's accumulators and FFT clamp, and its
    peak bin clamps in one word of the fourth integration, close behind lag 22's FFT
    clamps and accumulator clamps, whose events keep the crossing busy. BIN_SAT and
    the map's bit 35 must come from that one clamp."""
    gen = S.GenParams(code_seed=119, chip_len=1, code_kind=S.CODE_RANDOM, code_mag=S.MAG_THREE,
                      delay=22, amp=20, car_freq=0, car_phase=0, noise_seed=0, noise_amp=0, thresh=1)
    b = Builder("bin_clamp", gen, lags)
    f = (-int(round(3 * 2.0 ** 32 / (32 * 1000)))) & 0xFFFFFFFF
    c = Config(seq=0xB1, freq=f, phase=0x60000000, sublen=1000, nint=4, pshift=0)
    b.configure(100, c, CTRL_IE_SAT)
    b.start(400, CTRL_IE_SAT)
    p0 = epoch_cycle(1)
    b.stop(p0 + 1000, CTRL_IE_SAT)                            # P0 is the last period
    t = p0 + 128000 + 6200
    b.status(t)
    b.irq(t)
    b.frames(t)
    b.end(t + 100)
    return b


def run_m1_registers(lags):
    """Stepping m1: the registers run with IE_BINSAT (run_registers)."""
    return run_registers(lags, "m1")


def run_m2_registers(lags):
    """Stepping m2: the registers run of m1 with ID version 0x03."""
    return run_registers(lags, "m2")


def run_m1_irq(lags, meet=None, stepping="m1"):
    """Stepping m1: irq through IE_BINSAT (CTRL bit 12) and IE_SAT (bit 10).

    First bin_clamp's run, with IE_BINSAT alone set: its one bin clamp sets BIN_SAT
    (after ACC_SAT and FFT_SAT of lag 22), and a STATUS write that clears BIN_SAT falls
    in the very pclk cycle in which the event sets it (MEET_BIN_SAT): the set wins,
    so BIN_SAT reads 1 and irq is high. Then ACC_SAT and FFT_SAT are cleared and irq is
    checked for the four combinations of IE_SAT and IE_BINSAT with BIN_SAT set (low with
    neither), then with BIN_SAT cleared (low with all four). Last, a run of one
    integration a period sets ACC_SAT and FFT_SAT but not BIN_SAT: irq stays low with
    IE_BINSAT alone, and is high with IE_SAT."""
    gen = S.GenParams(code_seed=119, chip_len=1, code_kind=S.CODE_RANDOM,
                      code_mag=S.MAG_THREE, delay=22, amp=20, car_freq=0, car_phase=0, noise_seed=0,
                      noise_amp=0, thresh=1)
    b = Builder(stepping + "_irq", gen, lags, stepping=stepping)
    bs = CTRL_IE_BINSAT
    sat = ST_ACC_SAT | ST_FFT_SAT | ST_BIN_SAT
    f = (-int(round(3 * 2.0 ** 32 / (32 * 1000)))) & 0xFFFFFFFF
    c = Config(seq=0xB1, freq=f, phase=0x60000000, sublen=1000, nint=4, pshift=0)
    b.configure(100, c, bs)
    b.start(400, bs)
    p0 = epoch_cycle(1)
    b.stop(p0 + 1000, bs)                                     # P0 is the last period
    m = MEET_BIN_SAT if meet is None else meet
    if m:
        b.wr(m, ADDR_STATUS, ST_BIN_SAT, meets="bin_sat")    # clear in the set's pclk cycle
    t = p0 + 128000 + 6200
    b.status(t, sat)
    b.irq(t)
    b.frames(t)
    # BIN_SAT alone: irq for the four combinations of IE_SAT and IE_BINSAT.
    b.wr(t + 100, ADDR_STATUS, ST_ACC_SAT | ST_FFT_SAT)
    b.status(t + 200, sat)
    t += 300
    for ie in (0, CTRL_IE_SAT, CTRL_IE_SAT | bs, bs):
        b.wr(t, ADDR_CTRL, ie)
        b.irq(t + 100)
        t += 200
    # BIN_SAT cleared: irq low for the four combinations.
    b.wr(t, ADDR_STATUS, ST_BIN_SAT)
    b.status(t + 100, sat)
    t += 200
    for ie in (bs, CTRL_IE_SAT | bs, CTRL_IE_SAT, 0):
        b.wr(t, ADDR_CTRL, ie)
        b.irq(t + 100)
        t += 200
    # A run of one integration a period: ACC_SAT and FFT_SAT, no BIN_SAT.
    c1 = c.with_(seq=0xB2, nint=1)
    b.configure(t, c1, bs)
    b.start(t + 300, bs)
    e = -(-(t + 300 + 60 - BASE) // 4096)
    q0 = epoch_cycle(e)
    b.stop(q0 + 1000, bs)                                     # Q0 is the last period
    t = q0 + 32000 + 6200
    b.status(t, sat)
    b.irq(t)                                                  # IE_BINSAT alone: low
    b.wr(t + 100, ADDR_CTRL, CTRL_IE_SAT | bs)
    b.irq(t + 200)
    b.wr(t + 300, ADDR_CTRL, bs)
    b.irq(t + 400)
    b.wr(t + 500, ADDR_STATUS, ST_STICKY)
    b.status(t + 600, sat)
    b.wr(t + 700, ADDR_CTRL, CTRL_IE_SAT | bs)
    b.irq(t + 800)
    b.frames(t + 800)
    b.end(t + 900)
    return b


def run_m2_irq(lags):
    """Stepping m2: m1_irq's run, whose bin clamp and STATUS write meet in the same
    pclk cycle on the m2 RTL as well."""
    return run_m1_irq(lags, stepping="m2")


MEET_BIN_SAT = 132935
"""clk cycle at which run m1_irq writes STATUS to clear BIN_SAT, so that the write's
access phase ends on the pclk edge at which the bin clamp's event sets BIN_SAT (found on
the RTL with a probe of the event; make negative-m1-meet shows that the write and the
event meet: with the clear given priority over the set, the run fails)."""


def fft_sat_stall(b, c, base, t0, stall=None):
    """Appends to a full-scale run: FFT_SAT cleared during a stream stall stays clear
    until a new FFT clamp.

    Configuration c has one integration a period and an FFT that clamps in every lag.
    The run starts at t0 (the clk cycle of sample 0 of the reset epoch is base); P2 is
    its last period, and P2's drain sends map 1 after the run's last sample, when no
    accumulator clamp counts. In the middle of that frame the receiver holds tready
    low, in a cycle in which the FFT's registered clamp flag is 1, so the drain pipeline
    stops with the flag held. FFT_SAT reads 1; software clears every sticky bit during
    the stall; STATUS must then read 0 and irq stay low until the pipeline runs again
    and the FFT clamps anew. Returns the cycle after the run's last check."""
    sat = ST_OVERRUN | ST_ACC_SAT | ST_FFT_SAT | ST_BIN_SAT
    period = c.period_samples
    b.configure(t0, c, CTRL_IE_SAT)
    b.start(t0 + 300, CTRL_IE_SAT)
    e = -(-(t0 + 300 + 60 - base) // 4096)
    p = [base + 4096 * e + period * i for i in range(4)]
    b.stop(p[2] + 1000, CTRL_IE_SAT)                          # P2 is the last period
    a = p[3] + 600 + (STALL_PHASE if stall is None else stall)
    b.tready(a, RX_LOW)
    b.status(a + 100, ST_FFT_SAT)                             # set by the drain's clamps
    b.wr(a + 200, ADDR_STATUS, ST_STICKY)                     # cleared while the pipeline stands
    b.status(a + 400, sat)
    b.irq(a + 400)
    b.stalled(a + 1000)
    b.status(a + 1100, sat)
    b.irq(a + 1100)
    b.tready(a + 1200, RX_READY)
    b.status(a + 1200 + 3000, ST_FFT_SAT)                     # the FFT clamps again
    b.irq(a + 1200 + 3000)
    t = p[3] + 12000
    b.status(t, sat)
    b.frames(t)
    return t


STALL_PHASE = 1
"""Cycle, after 600 cycles of the drain that sends map 1, at which tready falls in
fft_sat_stall: one at which the drain pipeline stops with the FFT's clamp flag at 1
(found on the RTL before that flag was counted only with pipe_en)."""


# ------------------------------------------------------------ stepping m2
SUBLEN_E1 = 160
"""Sub-block of the E1 runs: at 64 lags a first integration lost from lag 0 costs its
map alone from a sub-block of 133 on (SUBLEN_ONE_MAP)."""

# Drain positions of the E1 abandonments, found on the m2 RTL with tests/e1/probe.py:
# (release, lag_rd, j_rd, fc, slot_go, first_ready). The receiver, held low from just
# after the reads of the drain before, takes beats again `release` cycles before the dump
# write that abandons the drain; lag_rd and j_rd are the next corner-turn read, fc and
# slot_go the feed's frame position and slot, all in the cycle of that write. The six
# positions: during lag 0's prefetch, on the slot cycle of a lag's word 15, the cycle
# after it, mid-lag, in the last lag, and between the read of a lag's word 15 and its
# slot, the cycle before that slot. The first integration's prefetch case falls in the
# cycle that issues the read of word 0 (lag_rd and j_rd both 0), the later one's a
# cycle on.
E1_POSITIONS = {
    (48, "first"): [
        (12, 0, 0, 20, 0, 0), (693, 21, 0, 29, 1, 1), (694, 21, 1, 30, 0, 1), (324, 9, 8, 12, 0, 1),
        (1541, 47, 8, 13, 1, 1), (212, 6, 0, 28, 0, 1)],
    (48, "later"): [
        (14, 0, 1, 22, 0, 0), (1109, 34, 0, 29, 1, 1), (1110, 34, 1, 30, 0, 1), (868, 26, 8, 12, 0, 1),
        (1541, 47, 8, 13, 1, 1), (1332, 41, 0, 28, 0, 1)],
    (64, "first"): [
        (12, 0, 0, 20, 0, 0), (1333, 41, 0, 29, 1, 1), (1334, 41, 1, 30, 0, 1), (452, 13, 8, 12, 0, 1),
        (2053, 63, 8, 13, 1, 1), (276, 8, 0, 28, 0, 1)],
    (64, "later"): [
        (14, 0, 1, 22, 0, 0), (1685, 52, 0, 29, 1, 1), (1686, 52, 1, 30, 0, 1), (996, 30, 8, 12, 0, 1),
        (2053, 63, 8, 13, 1, 1), (1908, 59, 0, 28, 0, 1)],
}

E1_STALL = {48: 1610, 64: 2122}
"""Cycle, from the end of the integration before the abandoned one, at which the
receiver holds tready low: 36 cycles after that integration's drain has made its last
corner-turn read (1,574 cycles at 48 lags, 2,086 at 64, from tests/e1/probe.py --trace)
and before its last beats, so that the drain pipeline stops with those reads done."""


def feed_split(lag_rd, j_rd):
    """Split lag of a drain abandoned with the corner-turn read at (lag_rd, j_rd): the
    read runs one word ahead of the FFT's feed, so lag_rd * 16 + j_rd - 1 words have
    entered the FFT, and the first lag not entered whole is the split lag."""
    return max(0, lag_rd * 16 + j_rd - 1) // 16


def position_word(lag_rd, j_rd, fc, slot, first_ready):
    """The drain position as tests/e1/drain_probe.sv packs it."""
    return (lag_rd << 24) | (j_rd << 16) | (fc << 8) | (slot << 4) | first_ready


def e1_abandonments(b, run, kind, t0, positions=None, abandoned=True):
    """Appends a run whose drains are abandoned at the six E1 positions.

    kind "first": one integration a period, so that each abandoned drain is a period's
    first and streams the held map (cases in periods 2, 5, 8, 11, 14 and 17). kind
    "later": two integrations a period, the second abandoned (periods 1, 3, 5, 7, 9 and
    11). Each abandonment comes from one stall: tready low from just after the reads of
    the drain before (E1_STALL), which then holds the drain pipeline, to `release`
    cycles before the first dump write of the integration two after the abandoned one.
    The case states each split lag, so every map is exact. abandoned may name the cases
    that are abandoned, the releases of the others letting their drains run whole
    (tests/e1/probe.py). Returns the cycle after the run's last checks."""
    lags = b.lags
    first = kind == "first"
    table = E1_POSITIONS[(lags, kind)] if positions is None else positions
    nint = 1 if first else 2
    c = Config(seq=0xE1 if first else 0xE2, freq=0x0CCCCCCD, phase=0x40000000, sublen=SUBLEN_E1,
               nint=nint, pshift=3)
    b.configure(t0, c, CTRL_IE_OVERRUN)
    b.start(t0 + 300, CTRL_IE_OVERRUN)
    e = -(-(t0 + 300 + 60 - BASE) // 4096)
    q = [epoch_cycle(e) + c.integration_samples * i for i in range(32)]
    last = 0
    for k, (release, lag_rd, j_rd, fc, slot, ready) in enumerate(table):
        period = 2 + 3 * k if first else 1 + 2 * k
        j = period * nint + (0 if first else 1)               # integration since the start
        dump = q[j + 2] + c.sublen + 4                        # first dump write into its bank
        b.tready(q[j] + E1_STALL[lags], RX_LOW)
        b.stalled(dump - release - 20)
        b.tready(dump - release, RX_READY)
        if abandoned is True or k in abandoned:
            b.overruns.append((run, period, 0 if first else 1))
            b.splits.append((run, period, 0 if first else 1, feed_split(lag_rd, j_rd)))
            b.abandons.append((dump, position_word(lag_rd, j_rd, fc, slot, ready), run, period))
        last = period
    b.stop(q[(last + 2) * nint] + 1000, CTRL_IE_OVERRUN)       # two clean periods to end
    t = q[(last + 3) * nint] + 6200
    b.status(t)
    b.frames(t)
    return t


def run_m2_resets(lags):
    """Stepping m2: dr6_resets with an access in the first cycle after each reset ends
    (first_accesses), then the transfers that erratum E2 completed unserved, refused with
    PSLVERR (e2_refusals)."""
    b = run_dr6(lags, first=True)
    end = b.acts.pop()
    assert end.op == "end"
    b.name = "m2_resets"
    b.stepping = "m2"
    t = e2_refusals(b, end.cycle + 100)
    b.end(t + 100)
    return b


def e2_refusals(b, t0):
    """Appends to m2_resets, with the block idle: presetn held low for 60 pclk cycles
    (1.2 us) while the bench goes on with a STATUS read, a START, an ID read and a
    CFG_SEQ write, each completing with PSLVERR 1 and no effect; then rst_n alone, low
    for 200 cycles, with a START inside, refused while clk_up is 0. No run starts and
    the registers read their reset values. Returns the cycle after the last checks."""
    b.presetn_hold(t0, 60)
    b.status(t0 + 20)
    b.start(t0 + 40, CTRL_IE_MAP)
    b.rd(t0 + 60, ADDR_ID)
    b.wr(t0 + 80, ADDR_CFG_SEQ, 0x00E2)
    t = t0 + 300
    b.status(t)
    b.rd(t, ADDR_CFG_SEQ)
    b.rd(t, ADDR_CTRL)
    b.rd(t, ADDR_ID)
    tr = t + 200
    b.rst_n(tr, 200)
    b.start(tr + 50, CTRL_IE_MAP)
    b.status(tr + 100, ST_RUNNING | ST_CMD_PENDING)
    t = tr + 200 + 4096 + 500                                # past the epoch a START would take
    b.status(t, ST_RUNNING | ST_CMD_PENDING)
    b.tvalid(t, 0)
    b.frames(t)
    return t


def run_m2_overrun(lags):
    """Stepping m2: the overrun runs of the product (dr7_overrun at 48 lags, l64_overrun
    at 64), then E1's abandoned drains for a period's first integration and a later one
    (e1_abandonments). Each split lag is stated, so the maps of the E1 runs are exact."""
    if lags == LAGS_64:
        b = run_l64_overrun(lags)
        runs = 4
    else:
        b = run_dr7(lags)
        runs = 2
    end = b.acts.pop()
    assert end.op == "end"
    b.name = "m2_overrun"
    b.stepping = "m2"
    t = e1_abandonments(b, runs, "first", end.cycle + 100)
    t = e1_abandonments(b, runs + 1, "later", t + 200)
    b.end(t + 100)
    return b


# ------------------------------------------------------------ derivative ddm64
LAGS_64 = 64


def run_l64_overrun(lags):
    """The overrun runs at 64 lags. First dr7_overrun's two runs: the split losses, then
    lost_records, with the release found again for 64 lags (TIE_RELEASE_64). There the
    merged record clears the bins by a pass of 2,048 cycles, so the drain of Q2's second
    integration is late as well and is abandoned near lag 61: map 2 holds that
    integration only in the lags before the split. Then DR-22: two runs of one
    integration a period that lose one integration (one_loss), at a sub-block just below
    SUBLEN_ONE_MAP, where the next map is lost as well, and at it, where only the one
    map is lost."""
    b = Builder("l64_overrun", gnss(0x7913, 50, 5 * BIN_WORD_128, 0x0CCCCCCD, amp=5), lags, stepping="m1")
    c, t = split_losses(b)
    t = lost_records(b, c.with_(seq=0x72, nint=2), t + 200, TIE_RELEASE_64, split=1)
    one = c.with_(nint=1, pshift=2)
    t = one_loss(b, 2, one.with_(seq=0x73, sublen=SUBLEN_ONE_MAP - 1), t + 200)
    t = one_loss(b, 3, one.with_(seq=0x74, sublen=SUBLEN_ONE_MAP), t + 200)
    b.end(t + 100)
    return b


def one_loss(b, run, c, t0):
    """Appends to l64_overrun a run of one integration a period (NINT 1) that loses one
    integration, in the way that leaves the drain the longest work after the loss.

    Q0 to Q5 are its periods, Q5 the last. The receiver holds tready low from
    LOSS_STALL cycles into Q2, just after the drain of Q1's integration has read its
    bank, to the loss: the first dump write of Q4, which rewrites Q2's bank before its
    drain could start. Q2's integration is lost in every lag and its record waits
    (doc/interface.rst section 3, rule 2); once the receiver takes beats again, the
    drain ends Q1's job (map 0), then the record sends map 1, held whole, by the
    read-only pass and clears the bins, so map 2 holds zeros only, with bit 32. Then
    the drain reads Q3's bank while sending map 2. Below SUBLEN_ONE_MAP, Q5's first dump
    write comes before the last read: that drain is abandoned near lag 63, and map 3
    lacks its integration there and carries bit 32 too, with a second OVERRUN. From
    SUBLEN_ONE_MAP on, map 3 is exact and OVERRUN stays clear. Returns the cycle after
    the run's last checks."""
    b.configure(t0, c, CTRL_IE_OVERRUN)
    b.start(t0 + 300, CTRL_IE_OVERRUN)
    e = -(-(t0 + 300 + 60 - BASE) // 4096)
    q = [epoch_cycle(e) + c.integration_samples * i for i in range(7)]
    # First dump write of an integration: lag 0 of sub-block 0, 4 cycles after the
    # sub-block's last sample at the pins.
    loss = q[4] + c.sublen + 4
    again = q[5] + c.sublen + 4
    b.tready(q[2] + LOSS_STALL, RX_LOW)
    b.stalled(loss - 100)
    b.tready(loss, RX_READY)
    b.overruns.append((run, 2, None, (0,)))
    if c.sublen < SUBLEN_ONE_MAP:
        b.overruns.append((run, 3, 0))
    b.irq(loss + 500)
    b.status(loss + 500, ST_OVERRUN | ST_RUNNING)
    b.wr(loss + 600, ADDR_STATUS, ST_OVERRUN)
    b.irq(loss + 800)
    b.status(loss + 800, ST_OVERRUN)
    b.stop(q[5] + 1000, CTRL_IE_OVERRUN)
    b.irq(again + 500)
    b.status(again + 500, ST_OVERRUN | ST_RUNNING)
    t = q[6] + 6200
    b.status(t)
    b.frames(t)
    return t


SUBLEN_ONE_MAP = 133
"""Shortest sub-block at which one lost integration costs exactly one map at 64 lags
(DR-22). After the loss the drain ends the job before it, sends the held map by the
read-only pass from the lag where the lost drain stopped (two cycles a word), and only
then reads the next bank, whose first dump write of the next integration comes 32 x
SUBLEN cycles after the loss. With the receiver taking every beat from the loss on, the
last read of the next bank falls at most 4,226 cycles after the loss (one_loss; found
on this RTL with a probe of the drain): 4,256 cycles at SUBLEN 133 leave 30 to spare,
and 4,224 at SUBLEN 132 are 2 short, so that drain is abandoned at lag 63."""

LOSS_STALL = 2077
"""Cycle, from the start of Q2 in one_loss, at which the receiver holds tready low: one
cycle after the drain of Q1's integration has read its bank's last word, so that the
whole tail of that drain waits in the pipeline (found on this RTL with a probe of the
drain: from 2,076 to 2,077 the next bank is read in full 4,226 cycles after the loss; at
2,075 Q1's own bank is abandoned at lag 63)."""

TIE_RELEASE_64 = -632
"""TIE_RELEASE of lost_records at 64 lags, where the drain ends the pass of the held map
from lag 42 later (found on this RTL with the same probe: -633 and -632 make the drain
free in the cycle of the dump write; at -634 the record of map 1 starts alone, and the
run fails on a frame of map 1)."""


def derivative(fn, stepping="m1", **options):
    """A run of the 64-lag derivative ddm64 (defines DDM_LAGS64 and DDM_M1,
    design_ddm64.json, or DDM_M2, design_ddm64_m2.json): run fn at 64 lags with the
    stepping, named l64_ and its name."""
    def run(lags=LAGS_64):
        b = fn(LAGS_64, **options)
        if not b.name.startswith("l64_"):
            b.name = "l64_" + b.name
        b.stepping = stepping
        b.product = "ddm64"
        return b
    return run


RUNS = [run_workload, run_dr1, run_dr2, run_dr3, run_dr4, run_dr5, run_dr6, run_dr7,
        run_registers, run_fullscale, run_long, run_bin_clamp]

# Runs of stepping m1 (define DDM_M1, design_m1.json).
RUNS_M1 = [run_m1_registers, run_m1_irq]

# Runs of the derivative ddm64, in the order of design_ddm64.json.
RUNS_64 = [derivative(run_workload), derivative(run_dr1), derivative(run_dr2), derivative(run_dr3),
           derivative(run_dr4), derivative(run_dr5), derivative(run_dr6, first=True), derivative(run_l64_overrun),
           derivative(run_m1_registers), derivative(run_fullscale), derivative(run_long), derivative(run_m1_irq)]


# Runs of stepping m2 (define DDM_M2), in the order of design_m2.json; the base runs
# that stepping m2 keeps are not written again.
RUNS_M2 = [run_m2_resets, run_m2_overrun, run_m2_registers, run_m2_irq]

# Runs of the derivative's stepping m2 (design_ddm64_m2.json), likewise.
RUNS_64_M2 = [derivative(run_m2_resets, "m2"), derivative(run_m2_overrun, "m2"),
              derivative(run_m2_registers, "m2"), derivative(run_m2_irq, "m2")]


def main():
    ap = argparse.ArgumentParser(description="Writes the bench runs into tests/cases.")
    ap.add_argument("--lags", type=int, default=48, help="LAGS of the base and m1 runs (the l64_ runs have 64)")
    ap.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    ap.add_argument("--only", nargs="*")
    ap.add_argument("--stepping", choices=["base", "m1", "ddm64", "m2", "ddm64_m2", "all"], default="all",
                    help="runs of the base stepping (design.json), of stepping m1 (design_m1.json), of the "
                         "64-lag derivative (design_ddm64.json), of stepping m2 (design_m2.json, "
                         "design_ddm64_m2.json), or all of them")
    ap.add_argument("--tie-release", type=int, help="release cycle of lost_records (negative test)")
    ap.add_argument("--meet", type=int, help="cycle of m1_irq's STATUS write that meets BIN_SAT; 0: none (probe)")
    args = ap.parse_args()
    if args.tie_release is not None:
        global TIE_RELEASE, TIE_RELEASE_64
        TIE_RELEASE = args.tie_release
        TIE_RELEASE_64 = args.tie_release
    if args.meet is not None:
        global MEET_BIN_SAT
        MEET_BIN_SAT = args.meet
    runs = []
    if args.stepping in ("base", "all"):
        runs += RUNS
    if args.stepping in ("m1", "all"):
        runs += RUNS_M1
    if args.stepping in ("ddm64", "all"):
        runs += RUNS_64
    if args.stepping in ("m2", "all"):
        runs += RUNS_M2
    if args.stepping in ("ddm64_m2", "all"):
        runs += RUNS_64_M2
    for fn in runs:
        b = fn(args.lags)
        if args.only and b.name not in args.only:
            continue
        t0 = time.time()
        res = simulate(b.scenario())
        n = casefile.write_case(os.path.join(args.out, b.name), b.name, b.scenario(), res, b.tready0, b.peaks,
                                stepping=b.stepping, product=b.product, abandons=b.abandons)
        flags = ["map %d/%d seq 0x%X%s%s%s%s" % (f.run, f.map_number, f.seq,
                                               " overrun" if f.overrun else "", " acc" if f.acc_sat else "",
                                               " fft" if f.fft_sat else "", " bin" if f.bin_sat else "")
                 for f in res.frames]
        end = res.actions[-1].cycle
        print("%-18s %2d frames %6d beats %7d cycles %5.1f s: %s" % (b.name, len(res.frames), n, end,
                                                                   time.time() - t0, ", ".join(flags)))


if __name__ == "__main__":
    main()
