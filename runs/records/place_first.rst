.. ---------------------------------------------------------------------------
.. runs/records/place_first.rst: first placed timing and what followed
.. ---------------------------------------------------------------------------

==================================================
Run record: first placed timing and what followed
==================================================

1. Run
======

``make place`` and the placement report (flow/report_place.tcl): runs/6_place_timing.txt
as committed with 8f57eec, slow corner, wires estimated from the placement, ideal
clocks. That commit's rtl/ddm.v still sets ``LAGS`` = 64, but the report's 42,251
instances and the synthesis summary committed with it (36,990 cells) are those of
``LAGS`` = 48 (commit 4db6e6c): the report was made at ``LAGS`` = 48 and committed ahead
of the parameter change. The trial global route of the clock-tree stage of the same
commit is runs/7_cts_route_trial.txt.

2. Report lines
===============

From runs/6_place_timing.txt (8f57eec)::

   instances 42251
   BIN0   64 read data pins, capture register at  23.5 um on average,  68.7 um at most
   BIN1   64 read data pins, capture register at  24.1 um on average,  66.8 um at most
   base period 8.4268 ns: worst setup slack 0.924 ns at u_rst_clk.stage2$_DFF_PN0_/RESET_B
   ECO period 8.1459 ns, designed paths:
     SRAM read (macro to capture register)    worst slack    0.775 ns at u_nci.cap0[62]$_DFF_P_/D
     S2 to S3 broadcast (into *_bc)           worst slack    3.314 ns
     accumulate loop (acc to acc)             worst slack    1.450 ns
   ECO exposure (DR-8): failing ends 0, cells on failing paths 0

From runs/7_cts_route_trial.txt (8f57eec)::

   gcell edges over capacity: 20, tracks short: 25

3. Diagnosis
============

Timing: every designed path met the ECO period at placement, the SRAM read path with
the least margin (0.775 ns against the plan's estimate of about 0.65 ns), and no
endpoint lay under 0.281 ns of slack at the base period. No path called for a change
of the RTL.

Placement and routing space: the bin macros' read-data capture registers lay up to
68.7 um from their pins (the plan asks for about 50 um), and the trial global route ran
20 gcell edges over capacity. The overflow sat at the west mouth of the bin channel and
along the west side of the bin macros, where every upright wire between the bin channel
and the north and south bands turns round the macros' corners (comments in
flow/floorplan.tcl of bd2d2d6). A second, smaller fault showed at the first whole
sign-off: setup repair had removed the port buffer of ``pwdata[2]``
(runs/records/signoff_base_first.rst).

4. Changes that followed
========================

* RTL: no change for timing. The two RTL changes after this report are ``LAGS`` = 48
  (4db6e6c, size; runs/records/lags_choice.rst) and the FFT clamp count in
  rtl/ddm_nci.v (096c4c1, function; runs/records/function_checks.rst). The RTL has been
  frozen at 096c4c1 since.
* Floorplan (bd2d2d6): the bin channel widened from 120 um to 150 um, and a partial
  placement blockage of low density along the west side of the bin macros.
* Placement (bd2d2d6): the placer's setting that keeps port buffers
  (``ddm_keep_port_buffers``, tools/pnr.tcl), so that repair keeps every port buffer.

5. Figures before and after
===========================

The table compares the first report with the placement of the signed-off layout
(runs/6_place_timing.txt and runs/7_cts_route_trial.txt of bd2d2d6).

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (8f57eec)
     - signed-off layout (bd2d2d6)
   * - instances at placement
     - 42,251
     - 41,667 (filler cells left out)
   * - worst setup slack, base period
     - 0.924 ns
     - 0.924 ns
   * - worst slack of the designed paths at the ECO period
     - 0.775 ns (SRAM read)
     - 0.786 ns (SRAM read); 0.643 ns over all paths
   * - farthest bin capture register
     - 68.7 um
     - 49.7 um
   * - trial global route, gcell edges over capacity
     - 20
     - 1
   * - endpoints under 0.281 ns (ECO exposure)
     - 0
     - 0

The worst hold slack was not reported at placement in either run.
