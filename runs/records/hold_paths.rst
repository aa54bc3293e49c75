.. ---------------------------------------------------------------------------
.. runs/records/hold_paths.rst: worst hold paths of the routed base
.. ---------------------------------------------------------------------------

==============================================
Record: worst hold paths at the fast corner
==============================================

1. Runs
=======

* before: the layout of commit d500a67 as committed (``make THREADS=4``), timed by
  ``signoff run signoff/ddm.toml --only slack,electrical,placement -j 4 --out
  build/so_flow_base``;
* after: commit d500a67 with the changes of runs/records/cell_growth.rst, timed by the
  same command with ``--out build/so_flow``, and by ``make eco-exposure``
  (runs/eco_exposure.txt, the probe's parasitics of the same layout).

Sign-off's paths are in ``timing/func/fast_1p32V_m40C/hold.rpt`` under each ``--out``
folder (the five worst of each path group); ``runs/eco_exposure.txt`` lists the twelve
worst ends of each group with their class, from the same parasitics.

2. Report lines
===============

The worst hold paths at the fast corner (1.32 V, -40 C), functional mode, before:

=========  ===================================================  =============================
slack      path                                                 class
=========  ===================================================  =============================
+0.0447    u_ctm.din_a_r[28] to CT0 A_DIN[60]                   SRAM input
+0.0689    u_ctm.din_a_r[28] to CT0 A_DIN[28]                   SRAM input
+0.0713    u_ctm.din_b_r[9] to CT3 A_DIN[41]                    SRAM input
+0.0766    scan_in[2] to u_array.g_group[1].g_lag[7]            scan shift (port into the
           .u_lag.acc_q[11]                                     head of chain 2)
+0.0771    u_ctm.din_a_r[23] to CT0 A_DIN[55]                   SRAM input
+0.1068    psel to u_apb.u_cg_pshift.u_icg GATE                 port input (APB) into a clock
                                                                gate enable
+0.1401    u_apb.ap_phase[10] to u_apb.sh_pshift[3] SCD         scan shift (pclk chain)
+0.2850    u_rst_clk.stage2 to u_ctrl.act_freq[11] RESET_B      reset removal
=========  ===================================================  =============================

After (array paths shortened: G is u_array.g_group, L is g_lag, each in u_lag):

=========  ===================================================  =============================
slack      path                                                 class
=========  ===================================================  =============================
+0.0684    u_ctm.din_b_r[18] to CT3 A_DIN[18]                   SRAM input
+0.0701    G[1].L[1] dump_reg[14] to G[1].L[0] acc_i[11] SCD    scan shift (clk chain link)
+0.0710    G[1].L[1] dump_reg[9] to G[0].L[7] acc_i[12] SCD     scan shift
+0.0713    G[0].L[2] dump_reg[15] to G[0].L[2] acc_i[13] SCD    scan shift
+0.0718    G[0].L[4] dump_reg[1] to G[0].L[3] acc_i[5] SCD      scan shift
+0.1442    u_apb.ap_seq[6] to u_apb.sh_nint[15] SCD             scan shift (pclk chain)
+0.2989    u_rst_clk.stage2 to u_nco.phase[7] RESET_B           reset removal
=========  ===================================================  =============================

No synchronizer path is among the twelve worst ends of any path group.

3. Diagnosis
============

* SRAM input: the macro asks 0.392 ns of hold at A_DIN at the fast corner (0.85 to
  1.05 ns at the slow one), and the clock reaches the registers that drive it about
  when it reaches the macro. The worst path after: clock to the register 0.810 ns,
  register, two inverters and a hold buffer 0.438 ns, against the macro's clock at
  0.800 ns, uncertainty 0.05 ns, reconvergence credit 0.062 ns and the hold time:
  +0.068 ns. The
  flow's hold repair aims 0.1 ns past each check with its nominal wire capacitance;
  sign-off's fast corner takes 12 % less, which took about 0.03 ns from the worst path
  (+0.0715 ns in the flow's report against +0.0447 ns before; runs/records/setup_gap.rst).
* Scan shift: in the functional mode the links Q to SCD of the chains are timed too.
  In the correlator array a dump register feeds the neighbouring lag's accumulator
  with a short wire, so the link has the least delay of any path.
* Port inputs: scan_in and the APB inputs have hold from 0 ns at the pin, while the
  clock reaches the registers behind them later (about 0.8 ns at the fast corner on
  clk); they carry delay cells.
* Reset removal: the synchronized resets reach their pins through the reset trees;
  slack over 0.28 ns.

4. Fix
======

None is asked while hold passes. All worst paths meet the project's bar of +0.03 ns at
the fast corner; the worst rose from +0.0447 to +0.0684 ns with the new placement.

5. Release layout
=================

The release layout adds the ``scan_en`` gates at the scan outputs and the reset of the
two stream flags (doc/plan.rst, section 9). Its worst hold paths at the fast corner, from
the release run's base sign-off (``build/signoff_base/timing/func/fast_1p32V_m40C/hold.rpt``,
runs/records/signoff_release.rst), are listed in the table below.

=========  ===================================================  =============================
slack      path                                                 class
=========  ===================================================  =============================
+0.0315    ``m_axis_tready`` to ``u_axis.m_axis_tdata[18]``     port input (stream), to a
                                                                data register's enable
+0.0396    ``m_axis_tready`` to ``u_axis.m_axis_tdata[40]``     port input (stream)
+0.0407    ``m_axis_tready`` to ``u_axis.m_axis_tdata[51]``     port input (stream)
+0.0560    ``m_axis_tready`` to ``u_axis.m_axis_tdata[54]``     port input (stream)
+0.0562    ``u_ctm.din_a_r[22]`` to ``CT2`` ``A_DIN``           SRAM input
+0.1020    ``penable`` to ``u_apb.u_cg_sublen`` clock gate      port input (APB) into a clock
                                                                gate's enable
=========  ===================================================  =============================

The ``m_axis_tdata`` registers load on a pop, which ``m_axis_tready`` enables; with the
port's minimum input delay of 0 ns from the clock pin and the block's insertion delay of
about 1.9 ns, each of these paths needs hold delay. The flow's repair, at a margin of
0.1 ns on its own nominal extraction, leaves +0.096 ns there; sign-off's fast-corner
parasitics (wire capacitance scaled by 0.88) read +0.0315 ns. Hold passes, so nothing
was changed; the margin is listed in the README as a weak point.
