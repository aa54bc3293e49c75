======================================
Ledbury-DDM: notes for chip integration
======================================

What the chip's integrator needs to place, feed, clock, time and instantiate the block
``ddm``. The figures are those of the routed base revision (118.668 MHz), from the
reports in ``runs/`` that the flow writes; the ports and registers are specified in
:doc:`interface`, the floorplan and clocking in :doc:`plan`.

.. contents::
   :local:

1. Outline and layers
=====================

==========================  ===================================================================
item                        value
==========================  ===================================================================
die (the block's outline)   2033.28 x 1459.08 um, origin at the lower left corner (0, 0)
core (standard-cell rows)   2017.92 x 1443.96 um, from (7.68, 7.56); 382 rows of 4204 sites
macros                      six RM_IHPSG13_1P_512x64_c2_bm_bist, none rotated: CT0, CT1 on the
                            south edge, CT2, CT3 on the north edge, BIN0, BIN1 on the east edge
                            in the middle (``runs/floorplan.txt`` gives their places); each lies
                            flush with the die's edge
signal layers               Metal1 to Metal5 (routed on Metal2 to Metal5; Metal1 at the cells'
                            pins)
supply layers               Metal1 rails, Metal5 straps, TopMetal1 straps (the supply pins)
TopMetal2                   empty: it belongs to the chip, which may route over the whole block
                            on it
==========================  ===================================================================

The chip may not route on Metal1 to TopMetal1 over the block. The block has no keep-out
ring of its own: the macros' edges lie on the outline.

2. Signal pins by edge
======================

Every signal pin is a rectangle 0.2 um wide that reaches 0.72 um into the outline from
its edge; the figures below are the pins' centres (x or y in um). The order along each
edge follows the data flow of :doc:`plan`.

=====  ========  ==============================================================================
edge   layer     pins, in order
=====  ========  ==============================================================================
west   Metal3    from the south-west corner upwards, 2.52 um apart: ``clk`` (y 15.12),
                 ``rst_n``, ``fe_i[0..1]``, ``fe_q[0..1]``, ``cr_code[0..1]`` (y 32.76);
                 then, 2.52 um apart from y 85.68: ``scan_en``, ``test_mode``,
                 ``scan_in[0..8]``, ``scan_out[0..8]`` (y 133.56)
east   Metal3    centred on the bin channel, 1.26 um apart from y 686.70: ``m_axis_tvalid``,
                 ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``,
                 ``m_axis_tdata[0..63]`` (y 771.12)
north  Metal2    west of CT2, 2.88 um apart from x 192.48: ``pclk``, ``presetn``, ``psel``,
                 ``penable``, ``pwrite``, ``paddr[0..11]``, ``pwdata[0..31]``,
                 ``prdata[0..31]``, ``pready``, ``pslverr``, ``irq`` (x 431.52)
south  --        none
=====  ========  ==============================================================================

The clock pin ``clk`` sits at the south-west corner, beside the front end's clock
divider; the sample and replica buses follow it on the west edge, so that their input
budget, counted from the ``clk`` pin, is spent next to the pins (the S1 registers stand
in front of them).

Every input that switches drives one buffer next to its pin, and every output that
switches is driven by one buffer (``sg13g2_buf_4`` for the outputs); the block's
timing assumes the chip's ``sg13g2_buf_4`` driving each input and 20 fF on every port.

3. Supply pins and straps
=========================

One supply pair, ``VDD`` (1.2 V nominal, 1.08 V at the slow corner) and ``VSS``; the
SRAMs' ``VDD!`` and ``VDDARRAY!`` are on ``VDD``, their ``VSS!`` on ``VSS``.

* Supply pins: upright TopMetal1 straps, 2.2 um wide, over the block's full height
  (y 0 to 1459.08). ``VSS`` straps are centred at x = 21.28 + k x 75.6 um and ``VDD``
  straps at x = 59.08 + k x 75.6 um, k = 0 to 26: 27 straps of each net, 37.8 um apart
  from their neighbours of the other net.
* Below them: horizontal Metal5 straps, 2.2 um wide, one pair every 14 rows
  (52.92 um) over the core, and a pair every 30 um across each SRAM, joining the SRAMs'
  upright Metal4 supply pins; Metal1 rails along the rows. The rails reach TopMetal1 by
  via stacks where the straps cross them.
* The chip feeds the block from horizontal TopMetal2 straps across the block, joined
  to each TopMetal1 strap of the same net by a TopVia2 array where they cross.

The block's static drop is judged with the chip's TopMetal2 straps at this pitch, which
the chip must meet or better:

==============================  ==========================================
TopMetal2 straps of the chip    value the block assumes
==============================  ==========================================
direction                       horizontal, over the whole width of the block
pitch of the straps of one net  100.0 um
``VDD`` straps                  centred at y = 25.0 + k x 100.0 um
``VSS`` straps                  centred at y = 75.0 + k x 100.0 um
joint                           a via array at each crossing with a TopMetal1
                                strap of the same net
==============================  ==========================================

``make power-sources`` (flow/power_sources.tcl) turns these figures and the routed
layout into the feed points of sign-off's drop analysis, one at each such crossing:
405 points on ``VDD`` and 378 on ``VSS``, in ``[power]`` of ``signoff/ddm.toml``. The
static drop at the typical corner is limited to 3 % of the supply on each net; fed so,
the routed base drops 0.8 mV (0.07 %) at 48.1 mW of the sign-off workload
(``runs/signoff_base.txt``).

4. Clocks
=========

``clk`` is the sample clock: 118.668 MHz (8.4268 ns) in the base revision and
122.76 MHz (8.1459 ns) after the ECO; ``pclk`` is the APB clock, 50 MHz, asynchronous
to ``clk``. In scan shift both run at 25 MHz.

``clk`` enters at the south-west corner and drives a trunk of three ``sg13g2_buf_16``
towards the middle of the die and a balanced tree below it; ``pclk`` has its own small
tree in the north-west. Insertion delay from the clock pin to the sinks (registers and,
for ``clk``, the six SRAM clock pins), late arrival of the rising edge with 5 % derates,
on the extracted routed layout (``runs/10_route_clocks.txt``):

=======  ==========================  ==========================  =========================
clock    slow (1.08 V, 125 C)        typical (1.2 V, 25 C)       fast (1.32 V, -40 C)
=======  ==========================  ==========================  =========================
clk      1.667 to 2.106 ns           1.075 to 1.344 ns           0.734 to 0.909 ns
pclk     0.912 to 0.973 ns           0.583 to 0.617 ns           0.391 to 0.412 ns
=======  ==========================  ==========================  =========================

The limits at the slow corner are 2.7 ns of insertion delay and 0.6 ns of skew. The
chip balances its own ``clk`` registers that exchange data with the block against these
figures; every port budget of the block counts from the edge at the clock's pin, so the
block's insertion delay is already inside its budgets.

5. Timing views
===============

The block is signed off flat, as one level, in two modes and at three corners:

=======  ================================  ==================================================
mode     constraints                       use
=======  ================================  ==================================================
func     ``constraints/ddm_func.sdc``      functional; ``scan_en`` and ``test_mode`` at 0;
                                           ``clk`` period from ``DDM_CLK_PERIOD``
                                           (8.4268 ns base, 8.1459 ns ECO)
shift    ``constraints/ddm_shift.sdc``     scan shift; ``scan_en`` and ``test_mode`` at 1;
                                           both clocks 40 ns
=======  ================================  ==================================================

Corners: slow (``slow_1p08V_125C``, maximum RC) for setup, fast (``fast_1p32V_m40C``,
minimum RC) and slow for hold, typical (``typ_1p20V_25C``) for power and drop. The port
budgets that the chip must meet are those of the constraints, all counted from the clock
pin's edge: sample and replica buses valid 4.1 ns after the ``clk`` edge and held from
it; AXI4-Stream 3.3 ns in and out of the ``clk`` edge; APB and ``irq`` 8 ns on the
20 ns ``pclk``; ``rst_n`` and ``presetn`` bounded to 4.0 ns, asynchronous. Test ports
have a quarter of their clock's period from the mean clock arrival.

The abstract (LEF), the Liberty model of each corner (each written in a session of its
own), the netlist, the SPEF of each corner and the SDC of each mode are built for each
revision by ``make views``; section 7 lists them.

6. Instantiation
================

The block's Verilog header (``rtl/ddm.v``), with ``LAGS`` fixed at the value it was
hardened with (48):

.. code-block:: verilog

   ddm u_ddm (
     .clk           (ddm_clk),        // 118.668 MHz, from the front end's divider
     .rst_n         (ddm_rst_n),      // low for at least 80 ns, asynchronous assertion
     .fe_i          (fe_nadir_i),     // [1:0] sign-magnitude
     .fe_q          (fe_nadir_q),     // [1:0]
     .cr_code       (code_replica),   // [1:0]
     .m_axis_tdata  (ddm_tdata),      // [63:0]
     .m_axis_tvalid (ddm_tvalid),
     .m_axis_tready (ddm_tready),
     .m_axis_tlast  (ddm_tlast),
     .m_axis_tuser  (ddm_tuser),
     .pclk          (apb_pclk),       // 50 MHz
     .presetn       (apb_presetn),
     .psel          (apb_psel_ddm),
     .penable       (apb_penable),
     .pwrite        (apb_pwrite),
     .paddr         (apb_paddr),      // [11:0]
     .pwdata        (apb_pwdata),     // [31:0]
     .prdata        (apb_prdata_ddm), // [31:0]
     .pready        (apb_pready_ddm),
     .pslverr       (apb_pslverr_ddm),
     .irq           (ddm_irq),
     .scan_en       (dft_scan_en),    // 0 in functional mode
     .test_mode     (dft_test_mode),  // 0 in functional mode
     .scan_in       (dft_scan_in),    // [8:0]: chains 0 to 7 on clk, 8 on pclk
     .scan_out      (dft_scan_out)    // [8:0]
   );

In the chip's layout the block is one hard macro of the outline above, placed in the
orientation R0, so that ``clk`` stays at its south-west corner and the pin edges are as
named, with its west edge towards the front end. The chip connects ``VDD`` and ``VSS``
from TopMetal2 as section 3 states, and routes to the signal pins on their layers from
outside the outline.

7. Views
========

The views that the chip's integrator uses, for each revision: ``base`` (``clk`` at
8.4268 ns, from ``build/ddm/base/final.odb``) and ``eco`` (``clk`` at 8.1459 ns, from
the ECO rounds' ``build/ddm/eco/final.odb``). They are build results and are not kept in
the repository:

.. code-block:: text

   make views-base        build/views/base/
   make views-eco         build/views/eco/
   make views             both
   make views-negative    the views' checks on broken copies of the base views

``make views-REVISION`` needs that revision's routed layout and GDS and never starts a
flow stage itself: run the flow (or the ECO rounds) first. It writes the views again
whenever the layout, the GDS, the constraints or the view scripts are newer. Each step
is one laypnr session of ``flow/views.tcl`` with 4 threads; a revision takes about
20 seconds, of which the checks take 6.

Files
-----

Each in ``build/views/REVISION/``:

=============================  ===============================================================
file                           content and how it is made
=============================  ===============================================================
``ddm.gds``                    the layout's GDS: a copy of the flow's stream
                               ``build/ddm/REVISION/final.gds`` (``flow/stream.tcl``)
``ddm.lef``                    LEF abstract (``write_abstract_lef``): the block as a
                               ``CLASS BLOCK`` macro of the die's size; every signal pin on
                               its layer at the outline (Metal2 on the north edge, Metal3 on
                               the west and east edges); ``VDD`` (``USE POWER``) and ``VSS``
                               (``USE GROUND``) as their 27 TopMetal1 straps each;
                               obstructions on Metal1 to Metal5 only, closed over the core,
                               with each shape of the band between the core and the outline
                               (7.68 um) kept as drawn, so that the pins' wires there are
                               obstructions and the rest of the band is free
``ddm.v``                      the routed netlist (``write_verilog``) without the fill cells
                               (the masters of class ``CORE SPACER``); the antenna diodes stay
``ddm_slow_1p08V_125C.lib``    Liberty timing model of one corner (``write_timing_model``),
``ddm_typ_1p20V_25C.lib``      one cell ``ddm``; library ``ddm_REVISION_CORNER``; see below
``ddm_fast_1p32V_m40C.lib``
``ddm_slow_1p08V_125C.spef``   parasitics of every net, extracted from the routed layout
``ddm_typ_1p20V_25C.spef``     with the kit's rules (``IHP_rcx_patterns.rules``); one
``ddm_fast_1p32V_m40C.spef``   extraction, written for each corner with the capacitance that
                               sign-off takes there: maximum at the slow corner (x 1.12),
                               nominal at the typical one, minimum at the fast one (x 0.88),
                               by the SPEF's ``*C_UNIT``
``ddm_func.sdc``               the constraints of each mode as sign-off reads them
``ddm_shift.sdc``              (``write_sdc``): ``constraints/ddm_MODE.sdc`` read with the
                               revision's ``clk`` period, the clock tree built and the clocks
                               propagated, on the layout with the slow SPEF, so that the test
                               ports' budgets name the register that stands at the mean clock
                               arrival as their ``-reference_pin``
``checks.txt``                 the report of ``flow/views_check.tcl`` (below)
=============================  ===============================================================

Timing models
-------------

Each model is written in a laypnr session of its own, which loads that corner's
Liberty files alone (cells and SRAM), the routed layout and that corner's SPEF: with
several corners loaded in one session, the fast model would carry the slow corner's
clock-to-output delays and hide hold misses at the chip. The constraints are the
functional ones (``scan_en`` and ``test_mode`` at 0) with the revision's period, read
from a copy of ``constraints/ddm_func.sdc`` without its ``set_driving_cell`` lines: the
chip's own driver of each input is then counted once, at the chip, and not again inside
the model. Input setup and hold arcs and clock-to-output arcs refer to the edge at the
clock pin, as the block's port budgets do; ``clk`` and ``pclk`` are clock pins; ``pready``
is a constant 1 and has no arc. The delays are the corner's own without the on-chip
variation derates of the block's SDC (5 %), which the chip applies as it applies its own.
The models leave out the exceptions between ``clk`` and ``pclk`` inside the block
(``set_max_delay -to``), which no port path crosses.

Each model carries the clock insertion delay from its clock pin to the sinks of its tree
(registers, and for ``clk`` the six SRAM clock pins) as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the pin, tabulated against the clock's transition at the
pin. At a transition of 0 ns (the tables' first entry), base revision (die
2033.28 x 1459.08 um, routed layout of 2026-12-23 23:28; ``checks.txt`` of a build gives
the figures of the layout at hand):

=======  ==========================  ==========================  =========================
clock    slow (1.08 V, 125 C)        typical (1.2 V, 25 C)       fast (1.32 V, -40 C)
=======  ==========================  ==========================  =========================
clk      1.446 to 1.884 ns           0.912 to 1.168 ns           0.615 to 0.776 ns
pclk     0.651 to 0.750 ns           0.415 to 0.470 ns           0.279 to 0.316 ns
=======  ==========================  ==========================  =========================

The latest ``clk`` arrival at the slow corner rises to 1.939 ns at a transition of
0.097 ns at the pin. These figures are below those of section 4, which are late
arrivals with the 5 % derate and with the ``sg13g2_buf_4`` that the block's SDC puts in
front of the clock pin: the chip's tree, balanced against the block, takes the models'
figures together with its own driver and derates. The ECO revision's figures are in
``build/views/eco/checks.txt`` once its layout exists; the ECO keeps the clock tree, so
they differ from these only by the parasitics of the changed nets.

Checks
------

``flow/views_check.tcl`` judges the views of a revision after they are made, and
``make views-REVISION`` fails unless every check passes; a missing file, a tool that
stops or a section that is not found is a failure.

===================  ===========================================================================
check                what must hold
===================  ===========================================================================
files                every view is there and not empty
gds                  ``ddm.gds`` equals the flow's ``final.gds`` byte for byte
lef_read             laypnr reads ``ddm.lef`` after the kit's technology LEF: one ``BLOCK``
                     ``ddm`` of the die's size, with a pin for each port bit and each supply
rtl                  yosys reads the RTL's top module (from ``design.json``) and gives its ports
lef_pins             the LEF's signal pins are the RTL's ports: names, directions and widths
lef_pin_layers       each signal pin lies on Metal1 to Metal5, on the outline
lef_supply           ``VDD`` (power) and ``VSS`` (ground), with shapes on TopMetal1 alone
lef_obstructions     obstructions on Metal1 to Metal5 and no other layer, each closing the core
                     (sampled every 10 um); the macro's size is the die's
netlist              the netlist's ports are the RTL's; no fill cell; all other cells of the layout
liberty_sta          OpenSTA reads every model: one cell ``ddm``, its pins the RTL's ports with
                     their directions, ``clk`` and ``pclk`` its clock pins
liberty_laypnr       the same in laypnr
liberty_corner       each model's voltage and temperature are its corner's
clock_to_output      for every output and its clock, the fast model's clock-to-output is below
                     the typical model's, and that below the slow model's, early and late
insertion            both clocks carry their tree's delay, fast below typical below slow
spef_CORNER          the corner's capacitance unit, and parasitics for every net of the layout
                     that has a wire or joins two pins
sdc_MODE             the mode's clocks and periods (``func``: the revision's ``clk``, 20 ns
                     ``pclk``; ``shift``: 40 ns each), propagated, with the SDC's drivers
===================  ===========================================================================

``make views-negative`` (``flow/views_negative.tcl``) runs the same checks on 14 broken
copies of the base views, one fault each (a LEF that the reader refuses, a pin left out
of the LEF, a pin turned, an
obstruction on TopMetal1, a hole in the Metal3 obstruction, a supply pin on Metal5, the
fast model with the slow delays, a clock pin not marked, a model cut short, the clock
net left out of a SPEF, a SPEF with another corner's capacitance, a fill cell in the
netlist, the ECO period in the base SDC, another file as the GDS), and passes only if
each copy fails exactly the checks that its fault concerns
(``build/views/negative/result.txt``).

The abstract leaves TopMetal1 open between the supply straps, since the block has no
other shape on it; section 1 keeps the chip's signals off TopMetal1 over the block, so
the chip's router needs a routing blockage there, or TopMetal2 as its lowest layer over
the outline.
