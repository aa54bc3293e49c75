.. ---------------------------------------------------------------------------
.. runs/records/setup_gap.rst: flow's and sign-off's setup slack compared
.. ---------------------------------------------------------------------------

================================================
Record: setup slack of the flow against sign-off
================================================

1. Runs
=======

* ``make THREADS=4``: the layout before the change of runs/records/cell_growth.rst
  (commit d500a67); its report runs/10_route_timing.txt;
* ``signoff run signoff/ddm.toml --only slack,electrical,placement -j 4 --out
  build/so_flow_base``: sign-off's timing of that layout, with its reports and
  parasitics under ``build/so_flow_base``;
* one session of the placer and router for each line of the table in section 2: the
  same layout and the flow's constraints, with the wires named there.

2. Report lines
===============

The same worst path in both: ``m_axis_tready`` (input port, 3.3 ns from the clock pin)
to ``u_axis.m_axis_tvalid``, at the slow corner.

=====================================================  ============
wires in the flow's timer                              setup slack
=====================================================  ============
the flow's own extraction (runs/10_route_timing.txt)   +0.6670 ns
sign-off's typical SPEF (capacitance unit 1 pF)        +0.6738 ns
sign-off's slow and fast SPEF                          +0.4962 ns
sign-off itself (setup.rpt, func, slow corner)         +0.4959 ns
=====================================================  ============

Hold at the fast corner in the same sessions: +0.0715, +0.0797, +0.0449 and +0.0447 ns.

The path, the flow's extraction against sign-off's slow SPEF: data arrival 8.9481 and
9.2642 ns (+0.3161 ns, every wire's load about 12 % higher); capture clock latency
1.7909 and 1.9365 ns (+0.1456 ns); library setup time 0.3525 and 0.3529 ns. Net
-0.1709 ns.

3. Diagnosis
============

Items compared, and found equal in both:

=========================  ===================================================================
item                       both read
=========================  ===================================================================
extraction rules           the same file (the platform's IHP_rcx_patterns.rules and sign-off's
                           copy under libs.tech/librelane are identical byte for byte), via
                           resistances of the technology LEF
derates and OCV            constraints/ddm_func.sdc: 5 % early and late on cells and nets
corners and Liberty        the platform's slow and fast cell Liberty, the SRAM's from libs.ref
clock latency              propagated clocks through the built tree, in both
uncertainty                0.25 ns setup, 0.05 ns hold (the SDC)
clock reconvergence        0 on this path in both
=========================  ===================================================================

The one difference is the parasitics' corner. Sign-off's SPEF files state
``*C_UNIT 1.12 PF`` at the slow corner, ``0.88 PF`` at the fast and ``1 PF`` at the
typical one: every capacitance is scaled up 12 % for setup and down 12 % for hold. The
flow's extraction is nominal at both corners. Read into the flow's timer, sign-off's
files give its slack within 0.3 ps; its unscaled typical file gives the flow's own
within 7 ps.

Which way the gap goes depends on the path: on this one the data wires grow more than
the capture clock's. On the layout after the change of runs/records/cell_growth.rst the
same endpoint reads +0.531 ns in the flow and +0.579 ns in sign-off: the capture clock
grows by 0.102 ns and the data by 0.053 ns.

4. Fix
======

* The ECO exposure (DR-8) is taken from sign-off's parasitics: ``make eco-exposure``
  runs ``flow/report_place.tcl`` on the routed base with ``DDM_SPEF_DIR`` set to the
  probe's parasitics (``build/eco_probe/parasitics``, extracted by sign-off from the same
  layout) and writes ``runs/eco_exposure.txt``; ``make eco`` builds it. The report stops
  if the parasitics are older than the layout.
* The flow's own routed report (``runs/10_route_timing.txt``) stays on its nominal
  extraction and names it in its heading; the ECO rounds already time with sign-off's
  parasitics.

5. Figures before and after
===========================

========================================  ===============  ===============
figure                                    before           after
========================================  ===============  ===============
flow's routed report, setup               +0.667 ns        +0.531 ns
sign-off, setup (slow)                    +0.496 ns        +0.579 ns
exposure report on sign-off's parasitics  none             +0.579 ns setup
ECO period, sign-off's parasitics         +0.215 ns        +0.298 ns
failing ends at the ECO period            0                0
cells in failing cones                    0                0
========================================  ===============  ===============
