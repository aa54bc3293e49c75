# -----------------------------------------------------------------------------
# model/ddm_model/model.py: scenario to expected frames and register answers
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from . import datapath, stimulus
from . import timing as T
from .config import (
    ADDR_APPLIED_SEQ, ADDR_CTRL, ADDR_ID, ADDR_NINT, ADDR_STATUS, ADDR_SUBLEN,
    CTRL_APPLY, CTRL_IE_BINSAT, CTRL_IE_IDLE, CTRL_IE_MAP, CTRL_IE_OVERRUN, CTRL_IE_SAT,
    CTRL_START, CTRL_STOP, EVENT_BITS, RESET_CONFIG, SHADOW_FIELDS, ST_ACC_SAT,
    ST_APPLY_PENDING, ST_BIN_SAT, ST_CMD_PENDING, ST_FFT_SAT, ST_IDLE_DONE, ST_MAP_DONE,
    ST_OVERRUN, ST_RUNNING, SUBLEN_MAX, SUBLEN_MIN, Config, check_stepping, id_value, ie_mask,
)
from .signal import Signal
from .timing import AmbiguousTiming

MASK32 = 0xFFFFFFFF


@dataclass
class Action:
    """One step of a bench run, due at clk cycle `cycle` (see doc/verification.rst)."""

    cycle: int
    op: str
    addr: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    err: int = 0
    count: int = 0
    mode: int = 0
    prob: int = 0
    seed: int = 0
    need: int = 0
    force: int = 0      # STATUS bits known to be 1: a read right after the write that set them
    # A STATUS write whose clear of this event's bit falls in the very pclk cycle in
    # which the event sets it (placed by a probe of the RTL; doc/verification.rst):
    # the set wins, so the write leaves the bit 1.
    meets: str = ""
    index: int = 0      # position in the run, set by the model
    # Filled in by the model: the window of cycles in which the bench performs the step.
    lo: int = 0
    hi: int = 0


@dataclass
class Period:
    index: int
    start: int          # first sample of the period (sample index since the reset release)
    cfg: Config

    @property
    def end(self):
        return self.start + self.cfg.period_samples


@dataclass
class Run:
    index: int
    base: int           # clk cycle of sample 0 of this run's reset epoch
    epoch: int          # first sample of the run
    periods: list = field(default_factory=list)
    stop_after: int = None      # index of the last period, once a stop is received
    end_kind: str = "open"      # "open", "stop", "cancel" or "reset"
    end_cycle: int = None       # reset or cancel cycle
    flush_lo: int = None        # window of the end of the stop pass (block idle)
    flush_hi: int = None

    def cycle(self, sample):
        return self.base + sample


@dataclass
class Frame:
    """One expected stream frame (a map): LAGS * 16 bin beats and the status beat."""

    run: int
    map_number: int
    seq: int
    bins: np.ndarray            # (lags, 32) unsigned powers
    alt_bins: np.ndarray        # bins without the integration lost to an overrun, or None
    overrun: bool
    acc_sat: bool
    fft_sat: bool
    bin_sat: bool
    lo: int                     # no beat of the frame before this cycle
    hi: int                     # the frame is complete by this cycle if the receiver keeps up
    kind: str                   # "period" (sent during the next period) or "pass" (after a stop)

    def status_word(self, lags):
        w = self.map_number & 0xFFFF
        w |= (self.seq & 0xFFFF) << 16
        w |= int(self.overrun) << 32
        w |= int(self.acc_sat) << 33
        w |= int(self.fft_sat) << 34
        w |= int(self.bin_sat) << 35
        w |= (lags & 0xFF) << 40
        return w

    def beats(self, lags, alt=False):
        """List of (tuser, tlast, tdata) of the frame."""
        bins = self.alt_bins if (alt and self.alt_bins is not None) else self.bins
        out = []
        for lag in range(lags):
            for m in range(16):
                data = int(bins[lag, 2 * m]) | (int(bins[lag, 2 * m + 1]) << 32)
                out.append((1 if (lag == 0 and m == 0) else 0, 0, data))
        out.append((0, 1, self.status_word(lags)))
        return out


@dataclass
class Event:
    kind: str
    lo: int
    hi: int
    detail: str = ""


class Scenario:
    """The model's input for one bench run."""

    def __init__(self, gen, actions, lags=64, rst_release=4, preset_release=4,
                 overruns=(), merged=(), name="", stepping="base", splits=()):
        self.gen = gen
        # Stepping of the design: "base" (also eco and fast), "m1" (define DDM_M1) or
        # "m2" (define DDM_M2).
        self.stepping = check_stepping(stepping)
        self.actions = sorted(actions, key=lambda a: a.cycle)
        self.lags = lags
        self.rst_release = rst_release
        self.preset_release = preset_release
        # Overruns the scenario causes: (run, period, integration lost from a split lag
        # on or None[, integrations lost in every lag]).
        self.overruns = list(overruns)
        # Lost integrations (run, period, integration) whose record is merged with the
        # next lost integration before its drain starts (doc/interface.rst section 3).
        self.merged = list(merged)
        # Split lags that the case states for integrations lost from a split lag on:
        # (run, period, integration, lag). The model does not time the drain, so the
        # case places the abandonment and gives the lag; the map is then exact.
        self.splits = list(splits)
        self.name = name


class Result:
    def __init__(self, frames, events, actions, runs, lags):
        self.frames = frames
        self.events = events
        self.actions = actions
        self.runs = runs
        self.lags = lags

    def beats(self, alt=False):
        out = []
        for f in self.frames:
            out.extend(f.beats(self.lags, alt))
        return out


class Model:
    """Runs a Scenario; call run() once."""

    def __init__(self, scenario):
        self.sc = scenario
        self.lags = scenario.lags
        # APB side
        self.shadow = RESET_CONFIG
        self.applied = RESET_CONFIG
        self.stepping = scenario.stepping
        self.ie_mask = ie_mask(self.stepping)
        self.ie_bits = [b for b in range(32) if (self.ie_mask >> b) & 1]
        self.ie_value = 0
        self.ie_sig = {b: Signal("IE bit %d" % b, 0) for b in self.ie_bits}
        # STATUS writes that meet an event in its pclk cycle (Action.meets).
        self.meets = []
        self.running = Signal("RUNNING", 0)
        self.apply_pending = Signal("APPLY_PENDING", 0)
        self.cmd_pending = Signal("CMD_PENDING", 0)
        self.sticky = {bit: Signal("STATUS bit %d" % (bit.bit_length() - 1), 0, causal=False)
                       for bit in EVENT_BITS.values()}
        # clk side
        self.base = scenario.rst_release + 2
        self.state = "idle"
        self.active = RESET_CONFIG
        self.bundle = None          # (cfg, lo, hi) on its way or waiting in the clk domain
        self.run_ = None
        self.runs = []
        self.events = []
        # Resets seen so far: rst_n low intervals [fall, rise) in clk cycles, and presetn
        # pulses (lo, hi, count) with the window of their step.
        self.rst_low = []
        self.preset_pulses = []
        # Window in which the last command reaches the clk domain (for presetn).
        self.cmd_window = None
        # bench
        self.stalls = self._stall_windows()
        self.prev_lo = 0
        self.prev_hi = 0
        self.prev_action = None
        # Stepping m2: transfers set up while the register block is in reset complete
        # with PSLVERR and no effect. The last presetn step (window start, pclk count)
        # until the transfer after it, the pulses held while the bench goes on
        # (lo, hi, count), and the indices of refused reads.
        self.preset_follow = None
        self.preset_holds = []
        self.refused = set()

    # ----------------------------------------------------------------- support
    def _stall_windows(self):
        """Intervals in which the receiver is slow: held low (mode 3) or taking a beat
        at most every other cycle (modes 1 and 2)."""
        out = []
        cur = (0, 0)
        end = max([a.cycle for a in self.sc.actions] + [0])
        for a in self.sc.actions:
            if a.op == "tready":
                if cur[0] != 0:
                    out.append((cur[1], a.cycle, cur[0]))
                cur = (a.mode, a.cycle)
        if cur[0] != 0:
            out.append((cur[1], end, cur[0]))
        return out

    def _extend(self, lo, span):
        """Upper bound of a drain or pass that starts by `lo` and needs `span` cycles with
        a fast receiver, given the slow-receiver windows."""
        hi = lo + span
        for (s, e, mode) in self.stalls:
            if e < lo or s > hi:
                continue
            if mode == 3:
                hi += e - max(s, lo)
            else:
                hi += min(e, hi) - max(s, lo)
        return hi

    def cycle(self, sample):
        return self.base + sample

    def _event(self, kind, lo, hi, detail="", cut=None, value=1):
        """A status event of the clk domain in cycles [lo, hi].

        cut: cycle of a clk reset that ends the event's run. An event that may fall
        after the cut may also be lost: its STATUS bit is uncertain until software
        clears it. An event during a presetn pulse is dropped by the crossing
        (doc/crossings.rst section 4); one whose window meets the pulse's edges is
        uncertain.
        """
        if cut is not None and hi >= cut:
            if lo > cut:
                return
            hi = cut
            value = None
        for (plo, phi, count) in self.preset_pulses:
            # The clk side's half is cleared from at most 8 cycles after the step's
            # window starts until the pulse ends (count pclk periods at least).
            drop_lo = plo + 8
            drop_hi = plo + int(count * T.PCLK_NS / T.CLK_NS)
            if lo >= drop_lo and hi < drop_hi:
                return
            if lo <= phi + T.W_STATUS and hi + T.W_STATUS >= plo:
                lo = min(lo, plo)
                hi = max(hi, phi)
                value = None
        self.events.append(Event(kind, lo, hi, detail))
        if kind in EVENT_BITS:
            self.sticky[EVENT_BITS[kind]].change(lo, hi + T.W_STATUS, value)

    # ------------------------------------------------------------ clk domain
    def _next_natural(self):
        """(lo, hi) of the clk domain's next transition of its own, or None."""
        r = self.run_
        if self.state == "wait":
            c = r.cycle(r.epoch)
            return (c, c)
        if self.state == "run":
            last = r.periods[-1]
            c = r.cycle(last.end)
            return (c, c)
        if self.state == "flush":
            return (r.flush_lo, r.flush_hi)
        return None

    def _take_bundle_at(self, lo, hi, what):
        """A period start or the return to idle in [lo, hi]: take a waiting bundle."""
        if self.bundle is None:
            return
        cfg, blo, bhi = self.bundle
        if bhi < lo - 1:
            self.active = cfg
            self.bundle = None
            self.apply_pending.change(lo, hi + T.W_STATUS, 0)
        elif blo > hi:
            return
        else:
            raise AmbiguousTiming("bundle sent in cycles %d..%d meets %s at %d..%d" % (blo, bhi, what, lo, hi))

    def _new_period(self, start):
        r = self.run_
        c = r.cycle(start)
        self._take_bundle_at(c, c, "period start")
        cfg = self.active
        if not (SUBLEN_MIN <= cfg.sublen <= SUBLEN_MAX) or cfg.nint < 1:
            raise ValueError("invalid configuration in use: %r" % (cfg,))
        r.periods.append(Period(len(r.periods), start, cfg))

    def _step(self):
        r = self.run_
        if self.state == "wait":
            self.state = "run"
            c = r.cycle(r.epoch)
            self.running.change(c, c + T.W_STATUS, 1)
            self._new_period(r.epoch)
        elif self.state == "run":
            last = r.periods[-1]
            if r.stop_after is not None and r.stop_after == last.index:
                self.state = "flush"
                c = r.cycle(last.end)
                r.flush_lo = c
                r.flush_hi = self._extend(c, T.DUMP_SPAN + T.DRAIN_SPAN + T.PASS_SPAN)
                r.end_kind = "stop"
            else:
                self._new_period(last.end)
        elif self.state == "flush":
            self.state = "idle"
            self.running.change(r.flush_lo, r.flush_hi + T.W_STATUS, 0)
            self._event("idle_done", r.flush_lo, r.flush_hi, "run %d" % r.index)
            self._take_bundle_at(r.flush_lo, r.flush_hi, "return to idle")
            self.run_ = None

    def _advance(self, t):
        """Perform every transition of the clk domain that is over by cycle t."""
        while True:
            nxt = self._next_natural()
            if nxt is None or nxt[1] > t:
                return
            self._step()

    def _quiet(self, lo, hi, what):
        """The clk domain makes no transition of its own in [lo, hi]."""
        self._advance(lo - 1)
        nxt = self._next_natural()
        if nxt is not None and nxt[0] <= hi + T.MARGIN:
            raise AmbiguousTiming("%s in cycles %d..%d meets a transition at %d..%d" % (what, lo, hi, nxt[0], nxt[1]))

    def _cmd_start(self, lo, hi):
        self._quiet(lo, hi, "START")
        if self.state != "idle":
            return
        e_lo = -(-(lo + 2 - self.base) // T.EPOCH) * T.EPOCH
        e_hi = -(-(hi + 2 - self.base) // T.EPOCH) * T.EPOCH
        if e_lo != e_hi or self.cycle(e_hi) - hi < T.MARGIN:
            raise AmbiguousTiming("START in cycles %d..%d is too near an epoch" % (lo, hi))
        self._take_bundle_at(lo, hi, "START")
        self.run_ = Run(len(self.runs), self.base, e_hi)
        self.runs.append(self.run_)
        self.state = "wait"
        # doc/interface.rst does not say whether RUNNING is 1 while the run waits for
        # its epoch; it is 1 from the epoch on.
        self.running.change(lo, hi + T.W_STATUS, None)

    def _cmd_stop(self, lo, hi):
        self._quiet(lo, hi, "STOP")
        if self.state == "wait":
            r = self.run_
            r.end_kind = "cancel"
            r.end_cycle = hi
            self.state = "idle"
            self.run_ = None
            self.running.change(lo, hi + T.W_STATUS, 0)
            # doc/interface.rst does not say whether IDLE_DONE follows a stop before the epoch.
            self.sticky[ST_IDLE_DONE].change(lo, hi + T.W_STATUS, None)
        elif self.state == "run":
            r = self.run_
            if r.stop_after is None:
                r.stop_after = r.periods[-1].index

    def _in_reset(self, lo, hi):
        """'in' if rst_n is low throughout [lo, hi], 'edge' if an edge of an rst_n pulse
        falls inside, None if the clk domain is out of reset."""
        for (a, b) in self.rst_low:
            if a <= lo and hi < b:
                return "in"
            if lo <= b and hi >= a:
                return "edge"
        return None

    def _clk_down(self, lo, hi):
        """Stepping m2: the pclk side's copy clk_up of the clk reset is 0 throughout
        [lo, hi] (a command is refused), or 1 throughout (False); else ambiguous. The copy
        falls at most three pclk cycles after rst_n falls and rises CLK_UP_SPAN after its
        release at the latest."""
        for (fall, rise) in self.rst_low:
            if fall + T.pclk_to_clk(3) <= lo and hi < rise:
                return True
            if lo < rise + T.CLK_UP_SPAN and hi >= fall:
                raise AmbiguousTiming("START or STOP in cycles %d..%d meets clk_up's change around rst_n "
                                      "at %d..%d" % (lo, hi, fall, rise))
        return False

    def _bundle(self, cfg, lo, hi):
        self._advance(lo - 1)
        where = self._in_reset(lo, hi - T.W_CROSS)
        if where == "edge":
            raise AmbiguousTiming("APPLY in cycles %d..%d meets an edge of rst_n" % (lo, hi))
        if where == "in":
            # doc/crossings.rst section 3: the APPLY stays pending while the clk domain
            # is in reset; the reload after the release brings the applied set.
            release = [b for (a, b) in self.rst_low if a <= lo < b][0]
            self.active = cfg
            self.apply_pending.change(release, release + 2 * T.W_CROSS, 0)
            return
        if self.state == "idle":
            self._quiet(lo, hi, "APPLY while idle")
            self.active = cfg
            self.apply_pending.change(lo + T.B2B_MIN, hi + T.W_STATUS, 0)
        else:
            self.bundle = (cfg, lo, hi)

    def _rst_clk(self, t, k):
        self._advance(t)
        r = self.run_
        if r is not None:
            r.end_kind = "reset"
            r.end_cycle = t
        self.run_ = None
        self.state = "idle"
        self.bundle = None
        self.rst_low.append((t, t + k))
        # doc/interface.rst section 6: RUNNING reads 0 within 4 pclk cycles.
        self.running.change(t, t + T.pclk_to_clk(4), 0)
        self.base = t + k + 2
        # On leaving reset the clk domain asks for the applied set and takes it.
        self.active = self.applied
        if self.apply_pending.value(t, t) != 0:
            self.apply_pending.change(t + k, t + k + 2 * T.W_CROSS, 0)
        else:
            # The reload of the applied set reads as APPLY_PENDING (doc/crossings.rst
            # section 3) for a while after the release.
            self.apply_pending.change(t + k, t + k, None)
            self.apply_pending.change(t + k + 2 * T.W_CROSS, t + k + 2 * T.W_CROSS, 0)

    # ------------------------------------------------------------ APB side
    def _status_value(self, lo, hi, need, force=0, order=None):
        value = 0
        mask = 0
        bits = [(ST_RUNNING, self.running), (ST_APPLY_PENDING, self.apply_pending),
                (ST_CMD_PENDING, self.cmd_pending)] + list(self.sticky.items())
        for bit, sig in bits:
            v = 1 if (force & bit) else sig.value(lo, hi, order)
            if v is None:
                if need & bit:
                    raise AmbiguousTiming("STATUS read in %d..%d: %s is not certain" % (lo, hi, sig.name))
                continue
            mask |= bit
            if v:
                value |= bit
        return value, mask | 0xFFFFC0F8

    def _irq_value(self, lo, hi, order=None):
        """irq level in [lo, hi], or None."""
        pairs = [(CTRL_IE_MAP, [ST_MAP_DONE]), (CTRL_IE_OVERRUN, [ST_OVERRUN]),
                 (CTRL_IE_SAT, [ST_ACC_SAT, ST_FFT_SAT, ST_BIN_SAT]), (CTRL_IE_IDLE, [ST_IDLE_DONE])]
        if self.stepping in ("m1", "m2"):
            # Stepping m1: BIN_SAT alone raises irq with IE_BINSAT; IE_SAT unchanged.
            pairs.append((CTRL_IE_BINSAT, [ST_BIN_SAT]))
        unknown = False
        for ie_bit, sts in pairs:
            ie = self.ie_sig[ie_bit.bit_length() - 1].value(lo, hi, order)
            if ie == 0:
                continue
            for st in sts:
                v = self.sticky[st].value(lo, hi, order)
                if v is None or ie is None:
                    unknown = True
                elif v == 1:
                    return 1
        return None if unknown else 0

    def _refused(self, a):
        """Stepping m2: the transfer's setup phase falls while the register block is held
        by its reset (presetn low, and until its synchronizer releases after the second
        pclk edge), so it completes with PSLVERR 1 and no effect."""
        if self.stepping != "m2":
            return False
        for (lo, hi, count) in self.preset_holds:
            low_lo = lo + T.pclk_to_clk(2)
            low_hi = lo + int(count * T.PCLK_NS / T.CLK_NS)
            if low_lo <= a.lo and a.hi <= low_hi:
                return True
            if a.lo <= hi + T.pclk_to_clk(3) and a.hi >= lo:
                raise AmbiguousTiming("transfer at %d..%d meets an edge of presetn held low at %d..%d"
                                      % (a.lo, a.hi, lo, hi))
        follow = self.preset_follow
        self.preset_follow = None
        if follow is None:
            return False
        lo, count = follow
        # The bench's presetn step returns as presetn rises; a transfer already due then
        # is set up at the second pclk edge after the release, still in reset.
        if a.cycle <= lo:
            return True
        if a.cycle < lo + T.pclk_to_clk(count + 3):
            raise AmbiguousTiming("transfer due at %d meets the release of presetn (step at %d)" % (a.cycle, lo))
        return False

    def _pending(self, sig, lo, hi, b2b_set):
        if b2b_set:
            return 1
        return sig.require(lo, hi, "PSLVERR of a CTRL write")

    def _write(self, a, dropped=False):
        """dropped: a presetn pulse follows the write at once (the bench lowers presetn
        half a pclk period after the access phase), before any synchronizer can have
        passed its command or bundle to the clk domain: the crossing drops it
        (doc/interface.rst section 6)."""
        lo, hi = a.lo, a.hi
        addr = a.addr & 0xFFC
        val = a.data & MASK32
        prev = self.prev_action
        b2b = prev is not None and prev.op == "wr" and prev.addr == ADDR_CTRL and prev.cycle == a.cycle and not prev.err
        if addr == ADDR_CTRL:
            start = bool(val & CTRL_START)
            stop = bool(val & CTRL_STOP)
            apply = bool(val & CTRL_APPLY)
            err = 0
            if start and stop:
                err = 1
            if (start or stop) and self._pending(self.cmd_pending, lo, hi, b2b and (prev.data & (CTRL_START | CTRL_STOP))):
                err = 1
            if (start or stop) and not err and self.stepping == "m2" and self._clk_down(lo, hi):
                err = 1
            if apply and self._pending(self.apply_pending, lo, hi, b2b and (prev.data & CTRL_APPLY)):
                err = 1
            if err:
                return 1
            ie = val & self.ie_mask
            for b in self.ie_bits:
                self.ie_sig[b].change(lo, hi, (ie >> b) & 1, a.index)
            self.ie_value = ie
            if apply:
                self.applied = self.shadow
                self.apply_pending.change(lo, hi, 1, a.index)
                if not dropped:
                    self._bundle(self.shadow, lo, hi + T.W_CROSS)
            if start or stop:
                if self._in_reset(lo, hi + T.W_CROSS) is not None:
                    raise AmbiguousTiming("START or STOP in cycles %d..%d while rst_n is low" % (lo, hi))
                # Until the pclk side sees the clk domain out of reset a command is
                # accepted and dropped (doc/crossings.rst section 3).
                for (_, rise) in self.rst_low:
                    if rise <= lo < rise + T.CLK_UP_SPAN:
                        raise AmbiguousTiming("START or STOP in cycles %d..%d right after rst_n rose at %d"
                                              % (lo, hi, rise))
                self.cmd_pending.change(lo, hi, 1, a.index)
                if not dropped:
                    self.cmd_pending.change(lo + T.B2B_MIN, hi + T.W_CROSS + T.W_STATUS, 0)
                    self.cmd_window = (lo, hi + T.W_CROSS)
                    if start:
                        self._cmd_start(lo, hi + T.W_CROSS)
                    else:
                        self._cmd_stop(lo, hi + T.W_CROSS)
            return 0
        if addr == ADDR_STATUS:
            met = 0
            if a.meets:
                met = EVENT_BITS[a.meets]
                if not val & met:
                    raise ValueError("STATUS write at %d meets %s but does not clear it" % (a.cycle, a.meets))
                self.meets.append(a)
            for bit, sig in self.sticky.items():
                if val & bit and bit != met:
                    sig.change(lo, hi, 0, a.index)
            return 0
        if addr in SHADOW_FIELDS:
            name, fmask = SHADOW_FIELDS[addr]
            if addr == ADDR_SUBLEN:
                if val & ~fmask:
                    raise AmbiguousTiming("SUBLEN write with bits above 12: the range rule is open")
                if val < SUBLEN_MIN or val > SUBLEN_MAX:
                    return 1
            if addr == ADDR_NINT:
                if val & ~fmask:
                    raise AmbiguousTiming("NINT write with bits above 15: the range rule is open")
                if val == 0:
                    return 1
            self.shadow = self.shadow.with_(**{name: val & fmask})
            return 0
        return 1

    def _read(self, a):
        addr = a.addr & 0xFFC
        if addr == ADDR_ID:
            return id_value(self.lags, self.stepping), MASK32, 0
        if addr == ADDR_CTRL:
            return self.ie_value, MASK32, 0
        if addr == ADDR_STATUS:
            v, m = self._status_value(a.lo, a.hi, a.need, a.force, a.index)
            return v, m, 0
        if addr in SHADOW_FIELDS:
            name, _ = SHADOW_FIELDS[addr]
            return getattr(self.shadow, name), MASK32, 0
        if addr == ADDR_APPLIED_SEQ:
            return self.applied.seq, MASK32, 0
        return 0, 0, 1

    def _presetn(self, lo, hi, order, count):
        """presetn alone (doc/interface.rst section 6): the registers return to their
        reset values; a bundle waiting in the clk domain is dropped and the clk domain
        keeps the configuration in use; status events during the pulse are dropped."""
        self._advance(hi)
        if self.bundle is not None:
            cfg, blo, bhi = self.bundle
            if bhi >= lo:
                raise AmbiguousTiming("presetn at %d..%d while a bundle may be in flight (%d..%d)" % (lo, hi, blo, bhi))
            self.bundle = None
        if self.cmd_window is not None and self.cmd_window[1] + T.W_STATUS >= lo:
            raise AmbiguousTiming("presetn at %d..%d while a command may be in flight" % (lo, hi))
        for e in self.events:
            if e.kind in EVENT_BITS and e.lo <= hi + T.W_STATUS and e.hi + T.W_STATUS >= lo:
                raise AmbiguousTiming("presetn at %d..%d meets the %s event at %d..%d" % (lo, hi, e.kind, e.lo, e.hi))
        self.preset_pulses.append((lo, hi, count))
        self.shadow = RESET_CONFIG
        self.applied = RESET_CONFIG
        self.ie_value = 0
        for b in self.ie_bits:
            self.ie_sig[b].change(lo, hi, 0, order)
        for sig in self.sticky.values():
            sig.change(lo, hi, 0, order)
        for sig in (self.apply_pending, self.cmd_pending):
            sig.change(lo, hi, 0, order)
        # RUNNING's synchronizer restarts from 0 with the pclk domain: it is open for the
        # first pclk cycles after the release, then reads the clk domain's state again.
        level = self.running.value(hi, hi)
        self.running.change(lo, lo, None, order)
        if level is not None:
            back = hi + T.pclk_to_clk(6)
            self.running.change(back, back, level)

    # ---------------------------------------------------------------- the run
    def run(self):
        acts = []
        for idx, a in enumerate(self.sc.actions):
            a = Action(**a.__dict__)
            a.index = idx
            if a.op in ("wr", "rd"):
                a.lo = max(a.cycle, self.prev_lo)
                a.hi = max(a.cycle, self.prev_hi) + T.APB_SPAN
            elif a.op == "rst_n":
                # The bench starts the pulse at exactly this cycle and goes on with the
                # next steps while rst_n is low.
                if self.prev_hi + T.RESET_GAP > a.cycle:
                    raise AmbiguousTiming("rst_n pulse at %d follows a transfer that may end at %d" % (a.cycle, self.prev_hi))
                a.lo = a.cycle
                a.hi = a.cycle
            elif a.op == "presetn":
                a.lo = max(a.cycle, self.prev_lo)
                a.hi = max(a.cycle, self.prev_hi) + T.pclk_to_clk(a.count + 2)
            elif a.op == "presetn_hold":
                a.lo = a.cycle
                a.hi = a.cycle
            else:
                a.lo = max(a.cycle, self.prev_lo)
                a.hi = max(a.cycle, self.prev_hi)
            self._advance(a.lo - 1)
            if a.op in ("wr", "rd") and self._refused(a):
                a.err = 1
                if a.op == "rd":
                    a.data, a.mask = 0, 0
                    self.refused.add(a.index)
            elif a.op == "wr":
                nxt = self.sc.actions[idx + 1] if idx + 1 < len(self.sc.actions) else None
                a.err = self._write(a, dropped=(nxt is not None and nxt.op == "presetn" and nxt.cycle == a.cycle))
            elif a.op == "rd":
                if (a.addr & 0xFFC) != ADDR_STATUS:
                    a.data, a.mask, a.err = self._read(a)
                else:
                    prev = self.prev_action
                    if prev is not None and prev.op == "wr" and prev.addr == ADDR_CTRL and prev.cycle == a.cycle and not prev.err:
                        if prev.data & (CTRL_START | CTRL_STOP):
                            a.force |= ST_CMD_PENDING
                        if prev.data & CTRL_APPLY:
                            a.force |= ST_APPLY_PENDING
            elif a.op == "rst_n":
                self._rst_clk(a.cycle, a.count)
            elif a.op == "presetn":
                self._presetn(a.lo, a.hi, a.index, a.count)
                if self.stepping == "m2":
                    self.preset_follow = (a.lo, a.count)
            elif a.op == "presetn_hold":
                if self.stepping != "m2":
                    raise AmbiguousTiming("presetn held low with transfers inside: erratum E2 before stepping m2")
                hi = a.cycle + T.pclk_to_clk(a.count + 2)
                self._presetn(a.cycle, hi, a.index, a.count)
                self.preset_holds.append((a.cycle, hi, a.count))
            self.prev_lo, self.prev_hi = a.lo, a.hi
            self.prev_action = a
            acts.append(a)
            if a.op == "end":
                self._advance(a.cycle)
                break
        end_cycle = acts[-1].cycle if acts else 0
        frames = self._frames(end_cycle)
        self._check_meets()
        # Reads, irq levels and frame counts are evaluated once every event is known.
        for a in acts:
            if a.op == "rd" and (a.addr & 0xFFC) == ADDR_STATUS and a.index not in self.refused:
                a.data, a.mask, a.err = self._read(a)
            elif a.op == "irq":
                v = self._irq_value(a.lo, a.hi, a.index)
                if v is None:
                    raise AmbiguousTiming("irq check at %d..%d is not certain" % (a.lo, a.hi))
                a.data = v
            elif a.op == "frames":
                a.count = self._frames_done(frames, a.lo, a.hi)
        return Result(frames, self.events, acts, self.runs, self.lags)

    def _check_meets(self):
        """A write that meets an event (Action.meets) lies inside the window of exactly
        one event of that kind, and no other event of that kind can set the bit after
        it: the model cannot place the event's cycle, only check that the claim fits."""
        for a in self.meets:
            later = [e for e in self.events if e.kind == a.meets and e.hi + T.W_STATUS >= a.lo]
            inside = [e for e in later if e.lo <= a.lo and a.hi <= e.hi + T.W_STATUS]
            if len(inside) != 1 or len(later) != 1:
                raise AmbiguousTiming("STATUS write at %d..%d meets %s: %d event(s) of that kind can follow it, "
                                      "%d around it" % (a.lo, a.hi, a.meets, len(later), len(inside)))

    def _frames_done(self, frames, lo, hi):
        n = 0
        for f in frames:
            if f.hi < lo:
                n += 1
            elif f.lo <= hi:
                raise AmbiguousTiming("frame count at %d..%d meets frame of map %d (%d..%d)" % (lo, hi, f.map_number, f.lo, f.hi))
        return n

    # ------------------------------------------------------------- the data
    def _samples(self, run, first, count):
        """fe_i, fe_q, cr_code of samples first .. first + count - 1 of a run's reset epoch."""
        g = np.arange(run.base + first, run.base + first + count, dtype=np.int64)
        fe_i, fe_q, cr = stimulus.generate(self.sc.gen, g)
        return fe_i, fe_q, cr

    def _integration(self, run, period, j):
        """Powers of integration j of a period: (p, acc_sat, fft_sat)."""
        cfg = period.cfg
        n0 = period.start + j * cfg.integration_samples
        count = cfg.integration_samples
        lags = self.lags
        fe_i, fe_q, _ = self._samples(run, n0, count)
        _, _, cr = self._samples(run, n0 - (lags - 1), count + lags - 1)
        code = stimulus.sm_value(cr)
        # Replica values of samples before the reset release are +1 (delay line reset).
        idx = np.arange(n0 - (lags - 1), n0 + count)
        code = np.where(idx < 0, 1, code)
        k = datapath.nco_index(cfg.phase, cfg.freq, j * count + count)[j * count:]
        w_i, w_q = datapath.wipe(fe_i, fe_q, k)
        x_i, x_q, acc_sat = datapath.correlate(w_i, w_q, code, cfg.sublen, lags)
        p, fft_sat = datapath.doppler_power(x_i, x_q, cfg.pshift, per_lag=True)
        return p, acc_sat, fft_sat

    def _map(self, run, period, skip=()):
        """Map of a period: (bins, acc_sat, fft_sat, bin_sat), without the integrations
        in `skip` (lost to an overrun). A map that lacks its first integration starts
        from zero bins (the clear pass of doc/units.rst section 7)."""
        bins = None
        acc = fft = binsat = False
        cache = self._cache.setdefault((run.index, period.index), {})
        for j in range(period.cfg.nint):
            if j not in cache:
                cache[j] = self._integration(run, period, j)
            p, a, f = cache[j]
            acc = acc or a
            if bins is None:
                bins = np.zeros_like(p)
            if j in skip:
                continue
            # A lost integration never reaches the FFT.
            fft = fft or bool(f.any())
            bins, s = datapath.accumulate(bins, p, j == 0)
            binsat = binsat or s
        return bins, acc, fft, binsat

    def _fft_sat_windows(self, frames, run, period, j, s1, fsat):
        """Windows (lo, hi, value) of the FFT clamps of integration j of a period, whose
        last sample is at cycle s1.

        Without a stall the clamps fall anywhere in the drain. The drain of a period's
        first integration streams the held map (doc/units.rst section 7); a receiver held
        low from cycle a to b, in that drain and with no other slow receiver near it,
        fills the FIFO, and the drain pipeline, the FFT with it, stands still from at most
        FREEZE_SPAN cycles after a until b: no clamp falls in between. Clamps before the
        stall are certain (lag 0's clamps) when lag 0 clamps and its 32 samples and 41
        cycles of FFT latency lie within the cycles from STREAM_LEAD to a. The FFT has
        taken at most a + FREEZE_SPAN - s1 samples by the stop, one a cycle at the most,
        so a last lag that clamps clamps after b.
        """
        hi = self._extend(s1, T.DUMP_SPAN + T.DRAIN_SPAN)
        whole = [(s1, hi, 1)]
        if j != 0:
            return whole
        streamed = [f for f in frames if f.run == run.index and f.kind == "period"
                    and f.map_number == (period.index - 1) & 0xFFFF and f.lo == s1]
        if not streamed:
            return whole
        lags = len(fsat)
        for (a, b, mode) in self.stalls:
            if mode != 3 or a < s1 + T.STREAM_LEAD or a >= hi:
                continue
            others = [w for w in self.stalls if w != (a, b, mode)
                      and w[0] <= b and w[1] >= s1 - T.DUMP_SPAN - T.DRAIN_SPAN]
            if others or a + T.FREEZE_SPAN >= s1 + 32 * (lags - 1) or b <= a + T.FREEZE_SPAN:
                continue
            before = 1 if (fsat[0] and a >= s1 + T.STREAM_LEAD + 64) else None
            after = 1 if fsat[lags - 1] else None
            return [(s1, a + T.FREEZE_SPAN, before), (b, hi, after)]
        return whole

    def _split_lag(self, run, period, j):
        """Split lag stated for integration j of a period, or None."""
        stated = [s[3] for s in self.sc.splits if s[:3] == (run.index, period.index, j)]
        self._splits_used.update(s for s in self.sc.splits if s[:3] == (run.index, period.index, j))
        if not stated:
            return None
        if len(stated) > 1 or not 0 <= stated[0] < self.lags:
            raise ValueError("run %d period %d integration %d: split lags %r" % (run.index, period.index, j, stated))
        return stated[0]

    def _dropped_maps(self, run):
        """Periods of a run whose map is never sent (doc/interface.rst section 3): the
        map's last integration is lost, and its record is merged with the next lost
        integration, of a later map, before its drain starts."""
        lost = []
        for ov in self.sc.overruns:
            if ov[0] == run.index:
                for j in (tuple(ov[3]) if len(ov) > 3 else ()):
                    lost.append((ov[1], j))
        lost.sort()
        dropped = set()
        for (r, q, j) in self.sc.merged:
            if r != run.index:
                continue
            if (q, j) not in lost or lost.index((q, j)) + 1 == len(lost):
                raise ValueError("merged record of run %d period %d integration %d: that integration "
                                 "and a later one must be lost in every lag" % (r, q, j))
            nq, nj = lost[lost.index((q, j)) + 1]
            # Records hold consecutive integrations: a drain between two losses would
            # have started the waiting record.
            cfg = run.periods[q].cfg
            step = (q, j + 1) if j + 1 < cfg.nint else (q + 1, 0)
            if (nq, nj) != step:
                raise ValueError("merged record of run %d period %d integration %d: the next lost "
                                 "integration must follow it" % (r, q, j))
            if j == cfg.nint - 1:
                dropped.add(q)
        return dropped

    def _frames(self, end_cycle):
        self._cache = {}
        self._splits_used = set()
        frames = self._run_frames(end_cycle)
        unused = [s for s in self.sc.splits if s not in self._splits_used]
        if unused:
            raise ValueError("split lags %r belong to no integration lost from a split lag" % (unused,))
        return frames

    def _run_frames(self, end_cycle):
        frames = []
        for run in self.runs:
            periods = run.periods
            if not periods:
                continue
            dropped = self._dropped_maps(run)
            cut = end_cycle
            if run.end_kind == "reset":
                cut = run.end_cycle
            # A lost first integration of period q is followed by the read-only pass of
            # the held map before the next bank's drain, the one that sends map q when
            # NINT is 1: that frame may end a pass later.
            after_pass = set()
            for ov in self.sc.overruns:
                if ov[0] == run.index and (ov[2] == 0 or 0 in (tuple(ov[3]) if len(ov) > 3 else ())):
                    after_pass.add(ov[1])
            candidates = []
            for p in periods:
                if p.index + 1 < len(periods):
                    nxt = periods[p.index + 1]
                    lo = run.cycle(nxt.start + nxt.cfg.integration_samples)
                    hi = self._extend(lo, T.DUMP_SPAN + T.DRAIN_SPAN)
                    if p.index in after_pass:
                        hi += T.PASS_SPAN
                    candidates.append((p, lo, hi, "period"))
                elif run.end_kind == "stop" and run.stop_after == p.index:
                    lo = run.cycle(p.end)
                    candidates.append((p, lo, run.flush_hi, "pass"))
            for (p, lo, hi, kind) in candidates:
                if p.index in dropped:
                    continue
                if hi >= cut:
                    if lo > cut:
                        continue
                    raise AmbiguousTiming("run %d cut at %d while map %d may be streaming (%d..%d)"
                                              % (run.index, cut, p.index, lo, hi))
                lost = None
                whole = ()
                for ov in self.sc.overruns:
                    if ov[0] == run.index and ov[1] == p.index:
                        lost = ov[2]
                        whole = tuple(ov[3]) if len(ov) > 3 else ()
                bins, acc, fft, bsat = self._map(run, p, whole)
                alt = None
                if lost is not None:
                    alt, acc2, fft2, bsat2 = self._map(run, p, whole + (lost,))
                    bsat = bsat or bsat2
                    split = self._split_lag(run, p, lost)
                    if split is not None:
                        lacking = np.arange(self.lags)[:, None] >= split
                        bins = np.where(lacking, alt, bins)
                        alt = None
                f = Frame(run.index, p.index & 0xFFFF, p.cfg.seq, bins, alt, lost is not None or bool(whole),
                          acc, fft, bsat, lo, hi, kind)
                frames.append(f)
                self._event("map_done", lo, hi, "run %d map %d" % (run.index, p.index))
            # Saturation events of every integration that ran to its end before the cut.
            # A clk reset (cut_ev) may drop an event whose window reaches past it.
            cut_ev = cut if run.end_kind == "reset" else None
            for p in periods:
                for j in range(p.cfg.nint):
                    s0 = run.cycle(p.start + j * p.cfg.integration_samples)
                    s1 = s0 + p.cfg.integration_samples
                    if run.end_kind == "stop" and p.index > run.stop_after:
                        continue
                    if s1 + T.DUMP_SPAN > cut:
                        # An integration cut by a clk reset: its accumulators may have
                        # clamped before the reset if the whole integration would.
                        if cut_ev is not None and s0 < cut:
                            _, a, _ = self._integration(run, p, j)
                            if a:
                                self._event("acc_sat", s0, cut, "run %d period %d integration %d (cut)"
                                            % (run.index, p.index, j), cut=cut_ev)
                        continue
                    cache = self._cache.setdefault((run.index, p.index), {})
                    if j not in cache:
                        cache[j] = self._integration(run, p, j)
                    pw, a, fsat = cache[j]
                    if a:
                        self._event("acc_sat", s0, s1 + T.DUMP_SPAN, "run %d period %d integration %d" % (run.index, p.index, j),
                                    cut=cut_ev)
                    if fsat.any():
                        what = "run %d period %d integration %d" % (run.index, p.index, j)
                        for (lo, hi, v) in self._fft_sat_windows(frames, run, p, j, s1, fsat):
                            self._event("fft_sat", lo, hi, what, cut=cut_ev, value=v)
            for f in frames:
                if f.run == run.index and f.bin_sat:
                    p = periods[f.map_number]
                    self._event("bin_sat", run.cycle(p.start), self._extend(run.cycle(p.end), T.DUMP_SPAN + T.DRAIN_SPAN),
                                "run %d map %d" % (run.index, f.map_number), cut=cut_ev)
            for ov in self.sc.overruns:
                if ov[0] == run.index:
                    p = periods[ov[1]]
                    # The drain of integration j is abandoned (or, never started, lost) when
                    # the dump of sub-block 0 of integration j + 2 (same configuration)
                    # starts writing its bank.
                    split = () if ov[2] is None else (ov[2],)
                    for j in split + (tuple(ov[3]) if len(ov) > 3 else ()):
                        c = run.cycle(p.start + (j + 2) * p.cfg.integration_samples + p.cfg.sublen)
                        self._event("overrun", c, c + p.cfg.sublen + T.DUMP_SPAN,
                                    "run %d period %d integration %d" % (ov[0], ov[1], j), cut=cut_ev)
        return frames


def simulate(scenario):
    return Model(scenario).run()
