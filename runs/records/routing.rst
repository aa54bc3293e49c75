.. ---------------------------------------------------------------------------
.. runs/records/routing.rst: global and detailed routing of the base
.. ---------------------------------------------------------------------------

=======================================
Run record: routing
=======================================

1. Runs
=======

* Trial global routes of the clock-tree stage (runs/7_cts_route_trial.txt, 8f57eec and
  bd2d2d6; nothing saved).
* Global route, stage 9 (flow/global_route.tcl, ``make groute``) and detailed route,
  stage 10 (flow/route.tcl, ``make route``), first committed with bd2d2d6:
  runs/9_groute.txt, runs/10_route.txt, runs/10_route_timing.txt.
* Iteration counts of the detailed route: build/ddm/logs/route.log of the rebuild at
  d500a67 (``make``, 8 threads), whose routed DEF is the signed-off one; the log of
  bd2d2d6 itself was overwritten.

2. Report lines
===============

Trial global route at 8f57eec::

   gcell edges over capacity: 20, tracks short: 25
   worst setup slack on the global routes (slow corner, propagated clocks): 0.980 ns

Global route of the signed-off layout (runs/9_groute.txt)::

   Global route (stage 9), layer adjustments Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15.
   gcell edges over capacity: 0
   antenna violations on the global routes: 0 before repair, 0 after; diodes added: 0
   worst setup slack 0.732 ns (slow corner), worst hold slack 0.100 ns (both corners), on the global routes

Detailed route (route.log of d500a67, violations after each iteration)::

   [INFO DRT-0199]   Number of violations = 354.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2335141 um.
   == route: 0 markers after the route

3. Diagnosis
============

The overflow of the first trial route lay at the west mouth of the bin channel and
along the west side of the bin macros, which block Metal1 to Metal4 over a third of
the middle band's height (runs/records/place_first.rst). With no gcell edge over
capacity in stage 9, the detailed route went from 354 violations after its first
iteration to none after its sixth.

4. Fix
======

Floorplan (bd2d2d6): bin channel 150 um instead of 120 um, a partial placement
blockage of low density along the west side of the bin macros, and the layer
adjustments above (Metal2 0.55, Metal3 0.45 instead of 0.65 and 0.5).

5. Figures before and after
===========================

The table gives the routing figures of the first trial and of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial route (8f57eec)
     - signed-off layout (bd2d2d6)
   * - gcell edges over capacity (trial route of the clock-tree stage)
     - 20
     - 1
   * - gcell edges over capacity (global route, stage 9)
     - not run
     - 0
   * - router markers after the detailed route
     - not run
     - 0
   * - antenna violations, diodes
     - not run
     - 0, 1 diode in the layout (runs/layout.txt)
   * - signal wire length
     - not run
     - 2,349,049 um (project), 2,335,141 um (sign-off wire_length_um)
   * - sign-off DRC and LVS
     - not run
     - drc_violations 0; lvs passes (build/signoff_base)
   * - worst setup / hold slack after routing (project's extraction)
     - 0.980 ns / not reported (trial route)
     - 0.667 ns / 0.072 ns
