.. ---------------------------------------------------------------------------
.. runs/records/ddm64_base.rst: first layouts of the 64-lag derivative
.. ---------------------------------------------------------------------------

=============================================
Run record: the 64-lag base and its ECO round
=============================================

1. Runs
=======

The derivative was laid out twice from its first synthesis (43,139 instances, the RTL
with the defines ``DDM_LAGS64`` and ``DDM_M1``), with the same stage scripts as ``ddm``
and the die fixed from that synthesis (2109.12 x 1512.00 um, 53.98 % starting
utilization with 48 spare groups; doc/plan.rst, section 14.3):

* Run A: ``make PRODUCT=ddm64 flow`` on the tree of commit 3d9ed09 with the product
  settings of commit 5151644 but no array halves, 2026-12-25 01:00, then ``make
  PRODUCT=ddm64 eco`` up to the round's equivalence stage.
* Run B: the same with the array halves (flow/floorplan.tcl), first in a scratch build
  folder and then in build/ddm64 at commit 5151644, 2026-12-25 01:24, then ``make
  PRODUCT=ddm64 power-sources eco`` (probe, round 1, equivalence, round sign-off,
  stream), 01:27 to 01:32.

Reports: runs/ddm64/ (run B); run A's copies are quoted below. Logs:
build/ddm64/logs/ and build/ddm64/eco/logs/. Each stage ran on 4 threads.

2. Placement read before routing
================================

In run A the placer alone arranged the eight lag groups in a ring round the middle of
the west band. Lags 0 to 15 sat across the middle, and lags 32 to 39 in the south,
pulled east towards the east corner-turn column that ends their dump chain. The plan
asks for lags 0 to 31 in the south and 32 to 63 in the north. Run B fences the two
halves during both global placements, as regions from 40 um off the west edge to 250
um east of the corner-turn columns, split at the middle of the core, with a notch
under the APB pins. A region is closed to every other cell, so the regions are removed
right after the timing-driven global placement, before the clock tree and any repair
buffer. The scan swap now moves each flip-flop's region to its scan twin; without that
the first trial left the registers outside the fence and its global route had 16,433
edges over capacity. The table gives the mean place of each group at 6_place.

======================  =====================  =====================
group (lags)            run A: x, y (um)       run B: x, y (um)
======================  =====================  =====================
0 (0 to 7)              508, 817               603, 564
1 (8 to 15)             151, 807               484, 237
2 (16 to 23)            144, 341               177, 228
3 (24 to 31)            430, 308               243, 599
4 (32 to 39)            814, 387               581, 906
5 (40 to 47)            898, 752               561, 1187
6 (48 to 55)            727, 1053              180, 1225
7 (56 to 63)            217, 1205              233, 902
======================  =====================  =====================

The other points of the placed design, from run B:

* Broadcasts, which no stage may be added to: S2 to S3 +3.139 ns and S3 to S4 +4.587
  ns at the ECO period after placement (runs/ddm64/6_place_timing.txt); each S3 copy
  lies inside its group.
* Clock to the far macros: the trunk of three ``sg13g2_buf_16`` runs from the
  south-west corner to (793, 733) um (runs/ddm64/cts_trunk.txt). After the tree the
  SRAM clock pins arrive at 1.779 to 1.876 ns, and every read-data capture register
  0.16 to 0.25 ns later than its macro (runs/ddm64/7_cts_clocks.txt).
* Input budget from the south-west corner: after routing the sample and replica
  inputs have +2.477 ns of setup slack and +0.292 ns of hold slack at
  ``u_input.s1_c[1]`` (flow's extraction, slow corner).
* Macro corners: the trial global route of 7_cts and the global route both have no
  gcell edge over capacity (runs/ddm64/7_cts_route_trial.txt, runs/ddm64/9_groute.txt).
* Placed timing at the slow corner, ideal clocks: +0.922 ns at 8.4268 ns, +0.641 ns at
  the ECO period, no failing end (runs/ddm64/6_place_timing.txt).

3. Before and after
===================

The figures are the flow's own (extracted parasitics, slow corner for setup, both
corners for hold), except the probe's, which is sign-off's timing of the base layout at
8.1459 ns.

==========================================  ===============  ===============
figure                                      run A            run B
==========================================  ===============  ===============
instances after routing                     51,026           50,987
setup slack at 8.4268 ns                    +1.104 ns        +0.435 ns
worst end                                   u_fft.u_rot      m_axis_tready to
                                            c_im[15]         m_axis_tdata[59]
hold slack                                  +0.060 ns        +0.057 ns
S2 to S3 / S3 to S4 at the ECO period       +3.707 / +4.827  +3.987 / +4.553
accumulate loop at the ECO period           +1.685 ns        +1.638 ns
clk insertion / skew                        2.131 / 0.392    2.035 / 0.400
signal wire                                 2,696,887 um     2,724,139 um
routing markers, antenna violations         0, 0             0, 0
probe setup slack at 8.1459 ns (sign-off)   +0.781 ns        +0.201 ns
==========================================  ===============  ===============

Run B keeps the plan's arrangement at 1 % more wire. Its worst end moved to the
AXI4-Stream input ``m_axis_tready``, whose short branch to the output registers needs
a hold chain of four delay cells (the port's hold counts from 0 ns at the clock pin,
while the registers are clocked 1.75 ns after it); the same path bounds ``ddm``'s fast
grade. Every designed path and the ECO exposure (no end under 0.281 ns at the base
period) are as in run A, so run B is the layout of ``ddm64_base``.

4. ECO round 1
==============

flow/eco/round1.tcl on run B's routed base with the probe's parasitics
(build/ddm64/eco/round1.txt)::

   setup 0.201 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.048 ns (both corners), 0 failing ends
   port buffers: 0
   timing repair: none (setup and hold above their margins of 0.05 and 0.02 ns)
   added 0, resized 0, moved 0, removed 0 of 50981 instances: 0.0000 % changed (allowance 4 %, 2039 instances)

Equivalence of the round (build/ddm64/eco/round1.equiv): netlist and RTL (design file
design_ddm64.json) pass, 48 spare registers unread. Round sign-off (slack,
electrical, frozen; build/signoff_ddm64_eco_round1)::

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=8.1459 setup_slack_ns=0.20145 hold_slack_ns=0.047846

In run A the round's equivalence stage failed at first: it compared the derivative's
layout with the 48-lag RTL of design.json (8,121 against 9,508 registers). The stage
now takes the product's design file (mk/eco.mk).

5. What was not run
===================

Run A was not signed off; its figures are the flow's. The whole sign-offs of run B's
two revisions are in runs/records/ddm64_signoff.rst.
