.. ---------------------------------------------------------------------------
.. runs/records/lags_choice.rst: choice of the lag count
.. ---------------------------------------------------------------------------

=====================================
Run record: choice of LAGS (DR-10)
=====================================

1. Runs
=======

Two syntheses of the same RTL, which differ only in the parameter ``LAGS`` of
rtl/ddm.v:

* LAGS = 64: the RTL of commit efa66ea, unchanged up to 8f57eec, synthesized with
  ``make synth`` and flow/synth.tcl of 8f57eec. The figures are those recorded in
  runs/lags_choice.txt (commit 654047e) and in the message of commit 4db6e6c. The
  report files of that run no longer exist (build/ddm/1_synth.v has been rebuilt since);
  sign-off's own count of the same netlist, synth_cells = 43,144, remains in
  build/ddm/logs/signoff_full.log.
* LAGS = 48: commit 4db6e6c, ``make synth``; runs/synth_summary.txt and
  runs/synth_cells_by_unit.txt as committed with 8f57eec and 4db6e6c.

2. Report lines
===============

The first synthesis at LAGS = 64 gave, by top-level instance (runs/lags_choice.txt)::

   cells 43150, registers 9424
   by unit: u_array 25116, u_fft 9410, u_ctrl 1704, u_nci 1519, u_power 1400,
            u_axis 1364, u_ctm 647, u_cdc 629, u_apb 584, u_nco 259, u_wipe 133,
            top 187, SRAM wrappers 6 x 31 to 32

3. Diagnosis
============

The requirement's size is an estimate of about 32,000 placed cells; the synthesized
netlist at LAGS = 64 already held 43,150 cells before scan, repair and the clock tree.
The part outside the correlator array is about 18,000 synthesized cells at either lag
count (43,150 - 25,116 = 18,034 at 64; 36,990 - 18,768 = 18,222 at 48), so no lag count
within 48 to 64 reaches 32,000. Between the two syntheses the array shrinks by
25,116 - 18,768 = 6,348 cells for 16 lags, 397 synthesized cells a lag.

The earlier text of runs/lags_choice.txt gave "64 lags x 381 + 493 shared" for the
array; that split does not add up to 25,116 (64 x 381 + 493 = 24,877) and its source is
in no remaining report, so it is replaced by the difference above. The "about 49,000
placed at 64" of that text is an extrapolation (42,251 + 16 x 440), not a placement:
the block was never placed at LAGS = 64.

4. Fix
======

``LAGS`` = 48, the smallest allowed value and the nearest to 32,000 (commit 4db6e6c:
rtl/ddm.v and the regenerated cases in tests/cases; bench 11 passed at LAGS = 48).
The block stays above the estimate; the excess is stated in the README and in
doc/plan.rst section 10.

5. Figures before and after
===========================

The table gives the counts of both syntheses and of the frozen netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - LAGS = 64 (RTL of efa66ea)
     - LAGS = 48 (4db6e6c)
     - LAGS = 48, frozen RTL (096c4c1)
   * - synthesized cells
     - 43,150
     - 36,990
     - 36,536
   * - registers
     - 9,424
     - 8,093
     - 8,093
   * - cells in ``u_array``
     - 25,116
     - 18,768
     - 18,638
   * - placed instances
     - not placed
     - 42,251 (runs/6_place_timing.txt of 8f57eec)
     - 44,285 routed (sign-off placed_cells, build/signoff_base)

Between 4db6e6c and 096c4c1 only rtl/ddm_nci.v changed, yet the counts of other units
also moved (``u_fft`` 9,443 to 9,171, ``u_cdc`` 756 to 842); no remaining record
explains that variation of synthesis between the two runs.
