Views
=====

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
