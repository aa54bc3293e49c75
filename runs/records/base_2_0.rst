.. ---------------------------------------------------------------------------
.. runs/records/base_2_0.rst: the second base, with spare cells and held reset trees
.. ---------------------------------------------------------------------------

==================================================
Run record: the second base (spares, reset trees)
==================================================

1. Runs
=======

The base laid out again from the frozen RTL and synthesized netlist (doc/plan.rst,
section 12): ``make flow`` at commits a72980f (spare stage and held reset trees) and
8cd7596 (held input port nets, blockage density 20 %), then a whole sign-off of the
base (``signoff run signoff/ddm.toml --record``, build/whole_base_try, 2026-12-24 12:37
to 13:00, configuration without the committed views of the rebuilt check), the reset
report (``make report-resets-base`` on that run's parasitics), the clock check
(``make check-clocks-base``) and the exposure reports (``make eco-exposure
fast-exposure``). Release 1.1's figures come from its release run
(runs/records/signoff_release_1_1.rst). The release 2.0 run repeats the second base's
figures from a clean checkout (runs/records/signoff_release_2_0.rst).

2. Placement and global route, before detailed routing
=======================================================

The first layout with the spare groups (a72980f with the blockage west of the bin
macros at 40 %) placed, built the tree and repaired, then stopped in global routing:
one gcell edge inside the blockage by BIN1's north-west corner (x 1231.2 to 1238.4 um,
y 986.4 to 993.6 um) one track over (capacity 16, usage 17). Trials from the floorplan
in scratch copies, read at global route and in the routed reports:

=======================  ==========  ===========  ==============  ===============
blockage west of BIN     overflow    instances    setup (flow)    clk insertion
=======================  ==========  ===========  ==============  ===============
80 um, 40 %              1 edge      not routed   not routed      not routed
80 um, 30 %              0           43,683       +1.173 ns       1.866 ns
80 um, 30 %, ports held  1 edge      not routed   not routed      not routed
80 um, 20 %              0           43,472       +1.052 ns       1.826 ns
100 um, 30 %             0           44,000       +1.138 ns       2.098 ns
120 um, 30 %             0           43,828       +1.128 ns       1.926 ns
=======================  ==========  ===========  ==============  ===============

The layout at 30 % (a72980f) passed global routing once and failed it again after the input
port nets were held (the placement moved); the edge is at the same corner each time.
20 % cleared it with the fewest cells and the earliest clock, and was kept. The
sign-off of the 30 % layout (build/try_base, before the port nets were held) failed
one item: electrical port_buffers, pwdata[2] with no buffer (setup repair had taken it
out); holding the input port nets cured it.

3. Sign-off of the second base
==============================

``SIGNOFF PASS ddm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (record: the figures were written to runs/signoff.csv). Figures against
release 1.1, written by ``flow/compare_signoff.py`` from the two runs' report.json:

=============================  ===========  ===========  =======
figure                         release 1.1  second base  change 
=============================  ===========  ===========  =======
setup slack, func, slow (ns)   0.576        0.902        +0.327 
setup slack, func, typ (ns)    2.328        2.530        +0.201 
setup slack, func, fast (ns)   2.893        3.050        +0.157 
hold slack, func, slow (ns)    0.239        0.248        +0.009 
hold slack, func, typ (ns)     0.142        0.131        -0.011 
hold slack, func, fast (ns)    0.032        0.047        +0.015 
setup slack, shift, slow (ns)  2.243        5.151        +2.908 
hold slack, shift, fast (ns)   0.056        0.047        -0.010 
mean clk arrival, slow (ns)    1.865        1.758        -0.106 
mean pclk arrival, slow (ns)   0.766        0.744        -0.022 
placed cells                   43,002       43,466       +464   
registers                      8,093        8,093        +0     
cell area (um2)                848,856      857,092      +8,236 
utilization at the end (%)     60.04        60.32        +0.28  
power (mW)                     47.12        47.70        +0.58  
clock power (mW)               9.86         10.27        +0.41  
sequential power (mW)          29.85        30.07        +0.22  
combinational power (mW)       5.63         5.58         -0.05  
macro power (mW)               1.77         1.77         +0.00  
leakage power (mW)             0.0127       0.0128       +0.0001
static drop (%)                0.062        0.061        -0.001 
wire length (um)               2,313,240    2,339,772    +26,532
vias                           338,272      340,302      +2,030 
=============================  ===========  ===========  =======

Own checks and reports of the second base:

==================================  ======================  ======================
figure                              release 1.1             second base
==================================  ======================  ======================
clk insertion, slow (own check)     1.989 ns                1.826 ns
clk skew incl. SRAM clock pins      0.524 ns                0.415 ns
clk sinks                           7,789                   7,832 (43 spare)
pclk insertion, slow                0.792 ns                0.777 ns
pclk skew                           0.044 ns                0.065 ns
pclk sinks                          310                     312 (2 spare)
clk reset: pins, cells to a pin     807, 5 to 26            850, 4
clk reset: latest release, spread   4.94 ns, 4.07 ns        2.242 ns, 0.781 ns
clk reset: recovery (slow)          +2.452 ns               +5.211 ns
clk reset: removal (fast)           +0.439 ns               +0.457 ns
pclk reset: pins, cells, latest     300, 4 to 11, 2.39 ns   302, 3, 1.049 ns
ECO exposure at 8.1459 ns           0 ends, 0 cells         0 ends, 0 cells
ECO exposure at 7.6368 ns           1 end, 21 cells         0 ends, 0 cells
starting utilization                53.92 %                 54.21 % (spares counted)
==================================  ======================  ======================

Cells by cause, first to last stage (runs/cell_growth.txt; release 1.1's from commit
e6f63b4): netlist -2,059 / -2,083, spares 0 / +630, clock tree +1,367 / +1,382, scan
+1,016 / +903, reset trees +121 / +166, port buffers +163 / +163, ties +1,415 /
+1,417, constant buffers -150 / -150, hold +600 / +404, timing buffers +3,562 /
+3,804, fanout and slew +303 / +167, antenna +1 / 0; in all +6,339 / +6,803.

4. Figures worse than release 1.1, with their causes
====================================================

* Placed cells +464 and cell area +8,236 um2: the 630 spare cells (8,328 um2); the
  other causes together took 166 cells fewer (fewer hold and fanout buffers, more timing
  buffers, above).
* Power +0.58 mW (clock +0.41, sequential +0.22 mW): the 45 spare flip-flops are clock
  sinks that toggle every cycle, with their share of the tree (1,382 tree cells against
  1,367).
* Wire length +26,532 um: the spare tie nets, the scan links to the spare flip-flops,
  the spare flip-flops' clock and reset branches, and the reset trees held at their
  built shape.
* pclk skew 0.065 ns against 0.044 ns: the two spare flip-flops of the APB area lie at
  the core's west edge, west of the register file.
* Hold slack at the typical corner 0.131 ns against 0.142 ns, and in shift mode at the
  fast corner 0.047 ns against 0.056 ns: a different placement of the same netlist; both
  are above the worst functional hold slack of each layout at the fast corner, which
  rose from 0.032 to 0.047 ns.
