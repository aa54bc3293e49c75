.. ---------------------------------------------------------------------------
.. runs/records/clock_tree.rst: clock tree insertion delay and skew
.. ---------------------------------------------------------------------------

==========================================
Run record: clock tree and its skew
==========================================

1. Runs
=======

* Clock-tree stage, first version: ``make cts`` with the clock report
  (flow/clock_report.tcl), runs/7_cts_clocks.txt and runs/cts_trunk.txt as committed
  with 8f57eec; slow corner, wires estimated from the placement.
* Clock-tree stage of the signed-off layout: the same files as committed with bd2d2d6.
* Routed layout: runs/10_route_clocks.txt (bd2d2d6, wires extracted from the routed
  layout), and sign-off's clocks check in build/signoff_base/report.json (the whole
  base sign-off of bd2d2d6).

The tree is built as the plan sets it: a trunk of three sg13g2_buf_16 from the pin at
the south-west corner towards the middle of the die (runs/cts_trunk.txt), and a tree
below it.

2. Report lines
===============

First version (8f57eec), by clock-gate group::

   clk: 7789 sinks, insertion 2.100 ns, skew 0.319 ns (earliest 1.782 ns)
     SRAM clock pins          6    1.782    1.811    1.866
     free                  3936    2.009    2.062    2.095
   pclk: 310 sinks, insertion 0.992 ns, skew 0.056 ns (earliest 0.936 ns)
   PASS every clock within its insertion and skew limits

Routed layout (bd2d2d6), by unit group::

   clk: 7789 sinks, insertion 2.106 ns, skew 0.440 ns (earliest 1.667 ns)
     corner-turn pins        260    1.667    1.975    2.054
     bin pins                130    1.682    1.978    2.051
     stream                  606    1.958    2.027    2.106
   SRAM clock pins and their read-data capture registers: reg less macro 0.150 to 0.240 ns
   PASS every clock within its insertion and skew limits, no capture register before its macro

3. Diagnosis
============

The earliest sinks are the six SRAM clock pins, and they stay early on purpose: the
SRAM read path (6.5 ns clock to output) needs its capture registers clocked no earlier
than the macro (plan, section 4), and the report checks it. The skew therefore spans
from the SRAM pins to the latest register. With estimated wires it was 0.319 ns; the
extracted wires of the routed layout widen it to 0.440 ns, over the flow's aim of
0.4 ns and within the limit of 0.6 ns. Sign-off's clocks check measures 0.263 ns
(clock_skew_ns) and a port-register spread of 0.081 ns on ``clk`` (limit 0.5 ns); its
figure leaves the macro pins out, the project's report keeps them in.

4. Fix
======

None was needed for the limits. The first version grouped sinks by clock gate; the
report of bd2d2d6 groups them by unit and adds the check that no capture register is
clocked before its macro. The skew of 0.440 ns over the aim of 0.4 ns remains, and is
listed as a thin margin in the README.

5. Figures before and after
===========================

The table gives the slow-corner figures of ``clk`` at each step (limits 2.7 ns and
0.6 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, 8f57eec
     - clock tree, bd2d2d6
     - routed, bd2d2d6
     - sign-off, bd2d2d6
   * - insertion delay (latest sink)
     - 2.100 ns
     - 2.161 ns
     - 2.106 ns
     - 1.975 ns (mean arrival)
   * - skew
     - 0.319 ns
     - 0.319 ns
     - 0.440 ns
     - 0.263 ns
   * - earliest sink
     - 1.782 ns (SRAM pin)
     - 1.842 ns (SRAM pin)
     - 1.667 ns (SRAM pin)
     - not reported
   * - ``pclk`` insertion / skew
     - 0.992 / 0.056 ns
     - 0.995 / 0.048 ns
     - 0.973 / 0.061 ns
     - 0.932 ns (mean arrival)

The clock-tree stage of the signed-off layout inserted 1,451 buffers on 8,099 sinks
of both clocks (47 sg13g2_buf_16, 472 sg13g2_buf_8, 845 sg13g2_buf_4, 87 sg13g2_buf_2;
build/ddm/reports/cts_tree.txt of the rebuild at d500a67, whose routed DEF is the
signed-off one).
