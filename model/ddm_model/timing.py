# -----------------------------------------------------------------------------
# model/ddm_model/timing.py: time windows of the model
# -----------------------------------------------------------------------------

CLK_NS = 8.4268
PCLK_NS = 20.0

EPOCH = 4096
"""A run starts at a sample index that is a multiple of this."""

APB_SPAN = 8
"""Upper bound, in clk cycles, of one APB transfer of the bench from the cycle at which
it is due (at most one pclk cycle to reach the setup phase, one setup, one access)."""

W_CROSS = 48
"""Upper bound from the end of an APB write to its effect in the clk domain: the
crossing takes at most 3 pclk and 6 clk cycles (doc/interface.rst section 2), and the
receiver waits up to 3 more cycles; rounded up generously."""

W_STATUS = 24
"""Upper bound from a clk-domain change to its appearance in STATUS or on irq (a
synchronizer and the event handshake: a few pclk cycles)."""

B2B_MIN = 5
"""Lower bound, in clk cycles, from the end of a command or APPLY write until its
pending flag can clear: the request and the acknowledge each pass two synchronizer
stages, and a transfer that follows back to back completes 2 pclk (4.75 clk) later."""

DUMP_SPAN = 64
"""From the cycle of an integration's last sample at the pins to its bank closed:
5 pipeline stages and a 32-cycle dump, with margin."""

DRAIN_SPAN = 3000
"""From a bank closed to the end of its drain and of the frame that the drain streams,
with the receiver keeping up (drain about 2,100 cycles, locked limit 2,150)."""

FREEZE_SPAN = 64
"""From the first cycle of a receiver held low, while a drain streams its frame, to the
last enabled cycle of the drain pipeline: at most six more beats (the output register
and the almost-full mark of five FIFO entries, doc/units.rst section 6), one every two
cycles at the most, plus the registered pipe_en; with margin."""

STREAM_LEAD = 128
"""From an integration's last sample at the pins to the first beat of the frame that its
drain streams, when no earlier drain is late: DUMP_SPAN and the drain pipeline's
latency to its first beat (about 50 cycles), with margin."""

PASS_SPAN = 3000
"""A read-only pass over the bins (1,024 words, a read and a write each), with margin."""

CLK_UP_SPAN = 13
"""From the release of rst_n to the first cycle at which a command or APPLY written on
the pclk side is certain to be taken rather than dropped: the clk domain's reset
synchronizer (2 cycles), then the pclk side's synchronizer of the clk reset (two pclk
stages) and the phase of pclk, with margin (doc/crossings.rst section 4)."""

MARGIN = 32
"""Distance kept between a command's window and a period boundary or epoch."""

RESET_GAP = 16
"""clk cycles of quiet before a reset pulse: the previous APB transfer is over."""


def pclk_to_clk(n):
    """A number of pclk cycles in clk cycles, rounded up."""
    return int(-(-n * PCLK_NS // CLK_NS)) + 1


class AmbiguousTiming(Exception):
    """The scenario puts a checked outcome inside a timing window."""
