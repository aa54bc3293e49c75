.. ---------------------------------------------------------------------------
.. runs/records/hold_repair.rst: hold repair after the clock tree
.. ---------------------------------------------------------------------------

=======================================
Run record: hold repair
=======================================

1. Run
======

The repair stage (flow/repair.tcl, ``make repair``) and the hold repair of the
global-route stage (flow/global_route.tcl, ``make groute``) of the signed-off layout.
The stage logs of the commit that first routed it, bd2d2d6, were overwritten by later
builds; the figures below come from build/ddm/logs/repair.log and groute.log of the
rebuild at d500a67 (``make``, 8 threads), whose routed DEF is byte for byte the one
that the whole base sign-off judged (SHA-256 d59034e7... in
build/signoff_base/report.json, inputs). Hold is repaired at the slow and fast corners
together, to a margin of 0.1 ns; setup was repaired first, to a margin of 0.2809 ns
(the difference between the base and the ECO period).

2. Report lines
===============

Repair stage, after the clock tree (propagated clocks, wires estimated)::

   == repair: after setup repair: setup 1.076 ns, hold -1.839 ns (worst of both corners)
   == repair: hold to a margin of 0.1 ns at both corners
   [INFO RSZ-0046] Found 470 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.839 | -71.422 | u_input.s1_q\[0\]$_DFF_P_/D
       final |      54 |     500 |            0 |    +0.4% |   0.100 |   0.000 | u_ctm.din_b_r\[9\]$_DFF_P_/SCD
   == repair: after hold repair: setup 0.473 ns, hold 0.100 ns (worst of both corners)

Global-route stage, on the global routes::

   == global_route: on the global routes: setup 0.684 ns, hold -0.000 ns (worst of both corners)
   [INFO RSZ-0046] Found 204 endpoints with hold violations.
       final |      71 |     190 |            0 |    +0.1% |   0.100 |   0.000 | u_ctm.din_b_r\[5\]$_DFF_P_/SCD
   == global_route: final: setup 0.732 ns, hold 0.100 ns (worst of both corners)

3. Diagnosis
============

Two groups of hold paths, both foreseen by the plan's budgets (section 7 of
doc/plan.rst):

* Sample and replica inputs: their minimum input delay is 0 ns from the ``clk`` pin
  edge, while the tree reaches the input registers about 1.9 ns later at the slow
  corner. The worst endpoint, ``u_input.s1_q[0]``, failed by 1.839 ns.
* SRAM inputs: the macros' hold times of 0.85 ns (address) to 1.05 ns (data, mask) at
  the slow corner. After the first repair the worst hold endpoints are the
  corner-turn write data (``u_ctm.din_b_r``) and the macro data pins
  (``CT3.u_macro/A_DIN[51]``).

The hold repair costs setup: the worst setup slack fell from 1.076 ns to 0.473 ns in
the repair stage, still above the 0.2809 ns margin.

4. Fix
======

Delay buffers from the repair itself (500 in the repair stage, 190 on the global
routes) and resized cells (54 and 71). The routed layout holds 372 delay cells and
12,534 buffers and inverters (runs/layout.txt); which of them came from hold repair is
not separated in the layout report. The paths that set the final hold slack are the
subject of runs/records/hold_paths.rst.

5. Figures before and after
===========================

The table follows the worst hold slack through the stages (worst of the slow and fast
corners unless stated).

.. list-table::
   :header-rows: 1

   * - step
     - worst hold slack
     - endpoints failing
     - worst setup slack, base period
   * - after setup repair (repair stage)
     - -1.839 ns (TNS -71.422 ns)
     - 470
     - 1.076 ns
   * - after hold repair (repair stage)
     - 0.100 ns
     - 0
     - 0.473 ns
   * - on the global routes, before repair
     - -0.000 ns
     - 204
     - 0.684 ns
   * - on the global routes, after repair
     - 0.100 ns
     - 0
     - 0.732 ns
   * - routed, project's extraction (runs/10_route_timing.txt)
     - 0.072 ns
     - 0
     - 0.667 ns
   * - routed, sign-off's extraction (build/signoff_base)
     - 0.045 ns (fast corner)
     - 0
     - 0.496 ns

Sign-off's worst hold path of the base is ``u_ctm.din_a_r[28]`` to
``CT0.u_macro/A_DIN[60]`` at 0.045 ns (build/ddm/eco/round1.txt, which times the base
with sign-off's parasitics).
