# -----------------------------------------------------------------------------
# model/ddm_model/config.py: configuration bundle and register map
# -----------------------------------------------------------------------------

from dataclasses import dataclass, replace

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_CFG_SEQ = 0x00C
ADDR_NCO_FREQ = 0x010
ADDR_NCO_PHASE = 0x014
ADDR_SUBLEN = 0x018
ADDR_NINT = 0x01C
ADDR_PSHIFT = 0x020
ADDR_APPLIED_SEQ = 0x024

CTRL_START = 1 << 0
CTRL_STOP = 1 << 1
CTRL_APPLY = 1 << 2
CTRL_IE_MAP = 1 << 8
CTRL_IE_OVERRUN = 1 << 9
CTRL_IE_SAT = 1 << 10
CTRL_IE_IDLE = 1 << 11
CTRL_IE_BINSAT = 1 << 12        # stepping m1 only
CTRL_IE_MASK = 0xF00

ST_RUNNING = 1 << 0
ST_APPLY_PENDING = 1 << 1
ST_CMD_PENDING = 1 << 2
ST_MAP_DONE = 1 << 8
ST_OVERRUN = 1 << 9
ST_ACC_SAT = 1 << 10
ST_FFT_SAT = 1 << 11
ST_BIN_SAT = 1 << 12
ST_IDLE_DONE = 1 << 13
ST_STICKY = 0x3F00

EVENT_BITS = {
    "map_done": ST_MAP_DONE,
    "overrun": ST_OVERRUN,
    "acc_sat": ST_ACC_SAT,
    "fft_sat": ST_FFT_SAT,
    "bin_sat": ST_BIN_SAT,
    "idle_done": ST_IDLE_DONE,
}

ID_UPPER = 0xDD4D
VERSION = 0x01

# Steppings of the design (doc/interface.rst, section 8). Stepping m1 (define DDM_M1)
# adds CTRL bit 12 IE_BINSAT, the irq term BIN_SAT and IE_BINSAT, and ID version 0x02.
# Stepping m2 (define DDM_M2) keeps m1's function, fixes errata E1 and E2 and reads
# version 0x03.
STEPPINGS = ("base", "m1", "m2")
VERSIONS = {"base": 0x01, "m1": 0x02, "m2": 0x03}
IE_MASKS = {"base": CTRL_IE_MASK, "m1": CTRL_IE_MASK | CTRL_IE_BINSAT, "m2": CTRL_IE_MASK | CTRL_IE_BINSAT}

SUBLEN_MIN = 128
SUBLEN_MAX = 4096


@dataclass(frozen=True)
class Config:
    """One configuration bundle (shadows, applied set, or the set a period uses)."""

    seq: int = 0
    freq: int = 0
    phase: int = 0
    sublen: int = 4096
    nint: int = 1
    pshift: int = 0

    def with_(self, **kw):
        return replace(self, **kw)

    @property
    def integration_samples(self):
        return 32 * self.sublen

    @property
    def period_samples(self):
        return self.nint * 32 * self.sublen


RESET_CONFIG = Config()

SHADOW_FIELDS = {
    ADDR_CFG_SEQ: ("seq", 0xFFFF),
    ADDR_NCO_FREQ: ("freq", 0xFFFFFFFF),
    ADDR_NCO_PHASE: ("phase", 0xFFFFFFFF),
    ADDR_SUBLEN: ("sublen", 0x1FFF),
    ADDR_NINT: ("nint", 0xFFFF),
    ADDR_PSHIFT: ("pshift", 0x1F),
}


def check_stepping(stepping):
    if stepping not in STEPPINGS:
        raise ValueError("unknown stepping %r (one of %s)" % (stepping, ", ".join(STEPPINGS)))
    return stepping


def id_value(lags, stepping="base"):
    return (ID_UPPER << 16) | ((lags & 0xFF) << 8) | VERSIONS[check_stepping(stepping)]


def ie_mask(stepping="base"):
    """CTRL bits that hold interrupt enables (read back) in a stepping."""
    return IE_MASKS[check_stepping(stepping)]
