.. ---------------------------------------------------------------------------
.. runs/records/signoff_base_first.rst: first whole sign-offs of the base
.. ---------------------------------------------------------------------------

==================================================
Run record: first whole sign-offs of the base
==================================================

1. Runs
=======

Four whole runs of sign-off on the base configuration signoff/ddm.toml, in order.
Their logs remain in build/ddm/logs/ of the main checkout's build folder.

.. list-table::
   :header-rows: 1

   * - run
     - log
     - command and tree
     - verdict
   * - A
     - signoff_full.log
     - output folder build/flow_full (no longer present); command not kept in the log;
       RTL at ``LAGS`` = 64 before its first commit (efa66ea), no layout yet
     - SIGNOFF FAIL, 3 passed
   * - B
     - signoff_base_run1.log
     - ``signoff run signoff/ddm.toml --out build/signoff_base``; the first routed
       layout, before commit bd2d2d6; RTL before the ``ddm_nci`` change of 096c4c1 (its
       mutants check names rtl/ddm_nci.v:323, the line that this change moved to 327)
     - SIGNOFF FAIL, 6 passed
   * - C
     - signoff_base_run2.log
     - the same command; the layout of bd2d2d6
     - SIGNOFF OPEN, 29 passed, open: record
   * - D
     - signoff_base_record.log
     - the same with ``--record`` (runs/signoff_base.txt); commit bd2d2d6
     - SIGNOFF PASS, 29 passed

2. Report lines and diagnosis
=============================

Run A
-----

Every layout check stopped on the missing routed layout, and the bench failed 10 of
its 11 runs::

   ERROR rtl          0 of 1 items passed, 0 s
           error run: files.def: there is no file build/ddm/base/final.def
   FAIL  bench        5 of 15 items passed, 11 s
           fail run/test=workload: BENCH FAIL cycle 47182: APB read 0x008: 0x00000101,
           expected 0x00002100 under mask 0xffffffff
           fail run/test=dr2_startstop: BENCH FAIL cycle 22602: irq is not high after the run's end
   figures: synth_cells=43144

Diagnosis: at the end of each run STATUS read RUNNING (bit 0) instead of IDLE
(bit 13), and ``irq`` stayed low: the block did not report idle after a stop, in every
run but ``dr5_tone``. The change that cured it is not in the history: the RTL and the
bench were first committed after this run (efa66ea, e2726c6), and the next bench run,
in the function checks of 22:27 (build/so_func), passed all 15 bench items
(runs/records/function_checks.rst).

Run B
-----

All checks passed their own items; the run failed on rows of signoff/pending that no
longer covered a failure, and three items were open::

   FAIL  slack        39 of 40 items passed, 82 s
           fail pending/*: nothing fails under the pending row ddm:slack: remove the row
   OPEN  structure    4 of 6 items passed, 21 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": pready
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   OPEN  electrical   18 of 19 items passed, 79 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[2]
   figures: synth_cells=36984 die_area_um2=2.9695e+06 cell_area_um2=8.5619e+05
            setup_slack_ns=0.65318 hold_slack_ns=0.035266

Diagnosis and fixes:

* signoff/pending held 22 rows written before the routed layout existed; sign-off
  fails a row under which nothing fails. The rows were removed (bd2d2d6).
* ``pready`` is always 1 (no wait states) and ``paddr[1:0]`` are not read (word
  registers), as doc/interface.rst specifies: both are listed with their reasons under
  ``[[allow]]`` (signoff/common.toml today).
* Setup repair had removed the port buffer of ``pwdata[2]``: flow/place.tcl now keeps
  every port buffer through repair (``ddm_keep_port_buffers``, tools/pnr.tcl; bd2d2d6).

The layout of run B had the die of the first floorplan (2,969,520 um2, 2035.20 um
wide) and a netlist of 36,984 cells by sign-off's count, close to the 36,990 of
4db6e6c; run C has the die and the frozen netlist of bd2d2d6 (2,966,718 um2; 36,530
cells).

Runs C and D
------------

Run C passed every check and stayed open only on ``record`` (runs/signoff.csv had no
row for ddm-base). Run D, with ``--record``, wrote the 14 figures into runs/signoff.csv
and passed.

3. Figures before and after
===========================

The table gives sign-off's figures of the runs that reached a layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run B (FAIL)
     - run C (OPEN)
     - run D (PASS)
   * - setup slack, slow corner
     - 0.653 ns
     - 0.496 ns
     - 0.496 ns
   * - hold slack, fast corner
     - 0.035 ns
     - 0.045 ns
     - 0.045 ns
   * - cell area
     - 856,190 um2
     - 860,060 um2
     - 860,060 um2
   * - die area
     - 2.9695e+06 um2 as printed (the first floorplan's die: 2,969,520 um2)
     - 2,966,718 um2
     - 2,966,718 um2
   * - synthesized cells (sign-off's count)
     - 36,984
     - 36,530
     - 36,530
   * - DRC violations
     - check passed, count not printed
     - check passed
     - 0 (report.json)
   * - power
     - 48.157 mW
     - 48.145 mW
     - 48.145 mW
   * - exceptions / excepted endpoints
     - 61 / 2,759
     - 61 / 2,759
     - 61 / 2,759
