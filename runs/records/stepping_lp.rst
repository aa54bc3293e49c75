.. ---------------------------------------------------------------------------
.. runs/records/stepping_lp.rst: the layouts of stepping lp and their power
.. ---------------------------------------------------------------------------

===================================================
Record: stepping lp, from the power report to base
===================================================

1. Runs
=======

The runs below made the lp layouts in the working build, one after another, each from
the tree of the commit named (or its working copy just before that commit). Power is
sign-off's ``power_mw`` at the workload from a run with ``--only power`` (folders under
build/), or from the whole sign-off where one is named.

====  ==========================================  ===========================================
run   what changed                                outcome
====  ==========================================  ===========================================
A     lag accumulators only (``rtl/ddm_lag.v``);  stopped in placement: ``trees: scan_en_port165
      ``make STEPPING=lp flow``                   reaches its loads through the inverter
                                                  rebuffer166``
A2    the scan_en tree takes inverter pairs out   stopped at the clock report: ``FAIL pclk has
                                                  no clock tree: its port drives the sinks
                                                  straight`` (nine loads on the pclk port)
A3    a port over the fanout limit gets one       routed; setup +1.023 ns, hold +0.075 ns
      buffer (cts.tcl)                            (flow); 44,180 instances; 44.891 mW
                                                  (build/power_lp1), 2.81 mW below base_m2
B     19 gates of control, corner-turn control,   stopped at global route: one vertical gcell
      NCI and crossings (c1df3f7 RTL)             edge over, x 1245.6 to 1252.8, y 799.2 to
                                                  806.4, capacity 8, usage 9 (BIN1's
                                                  south-west corner)
C     gates placed at their registers' centre,    routed; setup +0.978 ns and hold +0.068 ns
      bin strip at 10 % for lp (7a37bdc)          (flow), no failing end at the ECO period;
                                                  41.444 mW (build/power_lp_try)
D     ``make STEPPING=lp eco``                    round 1 changed no instance (setup +0.537 ns
                                                  at 8.1459 ns before repair); 42.855 mW
                                                  (build/power_eco_lp)
E     whole sign-off of C                         30 checks passed; rebuilt and record failed
      (build/signoff_base_lp)                     (no lp views or rows yet)
====  ==========================================  ===========================================

Run C is base_lp, and run D eco_lp: the make of the release commit rebuilt both with the
same GDS sum (66db99c6), since the flow is deterministic at its pinned threads.

2. Causes and fixes
===================

Timing-driven global placement buffered the ``scan_en`` net again once it reached the
96 new gates' test enables, with an inverter pair among the buffers, and the tree
builder refused a net below an inverter. The tree script now takes out buffers and
inverters together, moving each load back to the root when its path holds an even
number of inverters (``trees: scan_en_port166: 32 buffers and inverters taken out, 141
loads moved back``). No released layout had an inverter there, so they are unchanged.

In A2 the clock tree builder left nine loads on the ``pclk`` port, one over the fanout
limit, which the clock report reads as a port driving its sinks. A port left over the
limit now gets one ``sg13g2_buf_8`` ahead of all its loads. Run C did not need it.

Run B's overflow sat at a bin macro's corner, where run A3's layout with partial RTL had
met another at BIN1's north-west corner (x 1231.2 to 1238.4, y 986.4 to 993.6). The
partial blockage west of the bin macros keeps tracks free for the upright wires that
turn round those corners; at 10 % in place of 20 % for lp alone, C routed with no edge
over. In the same run the 141 clock gates were moved to the centre of their registers
after global placement (85.3 um on average; the stream's eight gates had been 250 to
570 um from their registers).

3. Power before and after
=========================

The table gives power by class from the power reports (runs/power/base_m2.txt and, for
C, ``flow/power_report.py`` on build/power_lp_try).

==================================  ===============  ===============
class                               base_m2, mW      run C, mW
==================================  ===============  ===============
flip-flops, ungated (4,063; 2,707)  23.09            16.89
flip-flops, gated (4,075; 5,432)    6.98             7.66
clock tree                          10.23            9.08
clock gates (26; 141)               0.05             0.30
logic                               3.78             4.09
other buffers and inverters         1.74             1.56
hold cells (430; 612)               0.06             0.09
SRAMs                               1.77             1.77
total                               47.70            41.44
==================================  ===============  ===============

The gates took 1,357 flip-flops off the ungated tree, 768 accumulator bits and 589
held registers, for 5.52 mW of flip-flop power and 1.15 mW of tree. The enables added
0.31 mW of logic and the gates 0.25 mW.

4. Not checked here
===================

The run-C figures above are from runs of the working build; the release 6.0 run repeats
them with the whole sign-offs (runs/records/signoff_release_6_0.rst). No downsizing after
routing was tried, since base_lp came 1.49 mW under its bound without it.
