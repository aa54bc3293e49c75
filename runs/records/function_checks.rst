.. ---------------------------------------------------------------------------
.. runs/records/function_checks.rst: bench, coverage and mutant runs
.. ---------------------------------------------------------------------------

=================================================
Run record: function checks before the freeze
=================================================

1. Runs
=======

Three runs of sign-off's function checks (``signoff run signoff/ddm.toml --only
design,bench,coverage,mutants`` with an output folder of their own), made before the
RTL freeze at 096c4c1. Their report.json files remain in the main checkout's build folder; the
commands themselves were not kept. The commit of each run is not recorded; the tree of
each is placed by its figures.

.. list-table::
   :header-rows: 1

   * - run
     - output
     - tree
     - verdict
   * - A
     - build/verif_signoff (22:19)
     - RTL and bench before their first commit, ``LAGS`` = 64 (the bench prints it)
     - FAIL: bench 10 of 11 runs fail; coverage and mutants not run
   * - B
     - build/so_func (22:27)
     - ``LAGS`` = 48 (drain 1,585 cycles, the figure of 48 lags)
     - FAIL: mutants 76.7 % (bar 85 %)
   * - C
     - build/v2_signoff (22:53)
     - ``LAGS`` = 48, tests for the survivors of run B added
     - PARTIAL, all four checks pass

2. Report lines
===============

Run A (the same failure as the first whole base sign-off,
runs/records/signoff_base_first.rst, run A)::

   run/test=workload fail  BENCH FAIL cycle 47182: APB read 0x008: 0x00000101,
                           expected 0x00002100 under mask 0xffffffff
   run/test=dr5_tone pass  BENCH PASS

Run B::

   FAIL  mutants      1 of 2 items passed, 111 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 3 (all): rtl/ddm_cdc.v:163: u_cdc.u_cfg_tx.done stuck at 1 as the condition of 'apply_flag <= 1'b0;'
           note: survivor 9 (all): rtl/ddm_fft.v:223: u_fft.sat is never reset
           note: survivor 12 (all): rtl/ddm_corr_array.v:173: u_array.lag_clamp[22] stuck at 0
           note: survivor 22 (all): rtl/ddm_sync.v:13: u_cdc.u_pclk_up.stage2 stuck at 1

Run C::

   mutants all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   coverage lines: 99.788 %, branches: 99.265 %

3. Diagnosis and fix
====================

Run A: the block did not report idle at the end of a run; the change that cured it
predates the first commit of the RTL and is not in the history.

Run B: seven mutants survived, each a fault that no bench run reached (a crossing's
completion, the FFT clamp flag's reset, one lag's clamp, the ``presetn`` copy on the
``clk`` side). The bench runs ``fullscale``, ``dr6_resets`` and ``sublen4096`` were
extended for them (commit 096c4c1; doc/verification.rst lists each mutant and the run
that catches it). The same commit changed ``ddm_nci``: it took the FFT's clamp flag in
every cycle, so that during a stream stall the held flag would set FFT_SAT again after
software had cleared it; it now counts the flag only with ``pipe_en`` (rtl/ddm_nci.v,
the last RTL change before the freeze). No bench run shows FFT_SAT staying clear when
it is cleared during a stall; the README lists that gap.
Three survivors of the ``all`` set and three of ``control`` remain, listed with their
reasons in doc/verification.rst.

4. Figures before and after
===========================

The table gives the function figures of runs B and C and of the signed-off base.

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run C
     - base sign-off (bd2d2d6)
   * - bench runs passing
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - mutants caught, all
     - 23 of 30 (76.7 %)
     - 27 of 30 (90 %)
     - 27 of 30 (90 %)
   * - mutants caught, control
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
   * - line / branch coverage
     - 99.788 % / 99.020 %
     - 99.788 % / 99.265 %
     - 99.788 % / 99.265 %
   * - drain cycles of the workload run
     - 1,585
     - 1,585
     - 1,585
