.. ---------------------------------------------------------------------------
.. runs/records/ddm64_signoff.rst: first whole sign-offs of the derivative
.. ---------------------------------------------------------------------------

================================================
Run record: whole sign-offs of ddm64 with record
================================================

1. Runs
=======

``signoff run signoff/ddm64.toml -j 7 --record`` (build/signoff_ddm64_base, 2026-12-25
01:58 to 02:26) and ``signoff run signoff/ddm64_eco.toml -j 7 --record``
(build/signoff_ddm64_eco, 02:27 to 02:56), at commit 2a54ff3 with the layouts of
runs/records/ddm64_base.rst (run B) and the committed views views/ddm64_base and
views/ddm64_eco. Both wrote their rows of runs/signoff.csv. A first try with
``--record --release`` together was refused by sign-off ("CI and releases compare
figures with the record; write it in a run of your own"), so the release bars are
applied by ``make signoff RELEASE=1`` after the rows are committed. The eco run shared
the machine with a dry run of CI.

Before them, a partial run of ddm64-base on the same layout (build/probe64_base:
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) passed
every check it finished; it was stopped during drc to leave the machine to the whole
run.

2. Report lines
===============

ddm64-base (build/logs/signoff_ddm64_base.log)::

   figures: bench_drain_cycles=2097 synth_cells=43133 die_area_um2=3.189e+06 core_area_um2=3.1341e+06
     cell_area_um2=9.9826e+05 wire_length_um=2.7078e+06 power_mw=60.662 period_ns=8.4268
     setup_slack_ns=0.48235 hold_slack_ns=0.047846 timed_endpoints=41849 exceptions=62
   SIGNOFF PASS ddm64-base: 30 passed; not applicable: frozen, levels, faults, record

ddm64-eco (build/logs/signoff_ddm64_eco.log)::

   figures: ... power_mw=62.731 period_ns=8.1459 setup_slack_ns=0.20145 hold_slack_ns=0.047846 ...
     eco_changed_pct=0
   PASS frozen: logic, pins, outline, clock_tree, placement 0 changes
   SIGNOFF PASS ddm64-eco: 31 passed; not applicable: levels, faults, record

3. Figures
==========

The table gives the figures that the README quotes, from the two runs and from the
own checks on the same layouts.

=====================================  ======================  ======================
figure                                 ddm64_base              ddm64_eco
=====================================  ======================  ======================
setup slack, slow corner               +0.482 ns at 8.4268 ns  +0.201 ns at 8.1459 ns
worst setup end                        m_axis_tready to        the same
                                       m_axis_tdata[59]
hold slack                             +0.048 ns               +0.048 ns
static drop VDD / VSS                  0.069 % / 0.064 %       0.071 % / 0.066 %
power at the 64-lag workload           60.66 mW                62.73 mW
drain cycles                           2,097                   2,097
synthesized cells                      43,133                  43,133
clk insertion / skew (own check)       2.035 / 0.400 ns        the same tree
clk reset tree (slow)                  4 cells, 1.996 ns,      4 cells, 1.996 ns,
                                       recovery +5.370 ns      recovery +5.089 ns
ECO changes                                                    0 of 50,981 (0 %)
=====================================  ======================  ======================

4. Not checked
==============

Sign-off's levels and faults items are not applicable (one flat level, no planted
fault). The record item was not compared in these runs, since they wrote the rows; the
runs of ``make signoff`` compare with them.
