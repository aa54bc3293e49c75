.. ---------------------------------------------------------------------------
.. runs/records/clk_up_clear.rst: the clear of clk_up by the clk reset, release 6.1
.. ---------------------------------------------------------------------------

=====================================================================
Record: START and STOP at the fall of rst_n, and the clear of clk_up
=====================================================================

1. The finding
==============

In stepping m2 (and so in lp), a CTRL write with START or STOP whose access phase ended
at the first or second ``pclk`` edge after ``rst_n`` fell completed with PSLVERR 0, and
the command was lost: CMD_PENDING read 1 for a few cycles, then 0, and no run started.
The same write ending at the third edge or later was refused with PSLVERR 1. The
documents listed the case as limit 2 of doc/interface.rst, section 9.2, but the
requirement that no port accepts a transfer while the logic behind it is in reset
holds as the reset is asserted too.

Cause: ``u_cdc.u_clk_up``, the ``pclk`` side's copy of the ``clk`` domain's reset, was a
two-stage synchronizer of ``rst_clk_n`` cleared only by ``rst_pclk_n``. ``rst_clk_n``
falls with ``rst_n``, but ``clk_up`` stayed 1 until the second ``pclk`` edge after the
fall, and the APB's refusal term (``want_cmd_q & (cmd_pending | ~clk_up)``) was 0 until
then.

2. Runs
=======

The runs below were made in the working build, one after another, each from the tree of
the commit named (or its working copy just before that commit).

====  ==========================================  ===========================================
run   what changed                                outcome
====  ==========================================  ===========================================
A     the E2 bench's eight cases at the fall      fail on the m2 RTL as it stood (ddm_cdc.v
      and rule m2 for edges 1 and 2 after the     of 0552483 in place): ``FAIL e2 m2: FAIL
      fall (2223623); ``tests/reset/e2.sh m2``    48 findings under rule m2; first: rst_n
      and ``ddm64-m2`` with the old ddm_cdc.v     start ending at edge 2 after the fall (-2
                                                  after the rise, late clk release): pslverr
                                                  0, not 1 (refused at the fall)``, the same
                                                  in ddm64-m2; 16 cases, 3 findings each
                                                  (PSLVERR 0, CTRL written, the command
                                                  taken)
A2    the reset length bench expects the START    ``FAIL reset-length m2: ... first: trial 0
      that leads in refused when rst_n falls      rst_n command offset -15.0 ns ... the START
      before its end; ``length.sh m2`` on the     that leads in the transfer, ending 15.0 ns
      new RTL before the bench's update           after rst_n fell: PSLVERR 1, not 0``
B     the mend: ``u_clk_up`` cleared by           ``e2.sh m2`` and ``ddm64-m2``: PASS, 363
      ``rst_pclk_n & rst_clk_n`` under DDM_M2     cases each; ``length.sh m2`` and
      (63bacfb)                                   ``ddm64-m2``: PASS, 372 resets each;
                                                  ``e2.sh m1`` and ``ddm64``: erratum E2
                                                  reproduced (176 findings each);
                                                  ``e2_negative.sh``: PASS, the old clear
                                                  fails on its own finding
C     ``make STEPPING=lp flow`` on the new RTL    stopped in placement: ``trees: _1639_
                                                  reaches u_cdc.u_clk_up._10_ through an odd
                                                  number of inverters`` (synthesis fed the
                                                  new gate through inverters from both reset
                                                  nets)
C2    the tree's take-out moves a logic input     routed: 43,855 instances, setup +1.052 ns
      behind an odd number of inverters to one    and hold +0.090 ns (flow's report)
      new inverter (a581e67)
D     sign-off of C2 with ``--only crossings,     crossings failed: 2 unlisted crossings,
      slack,electrical,equiv,structure,           ``u_rst_clk.stage2`` into the clears of
      constrained,exceptions``                    ``u_cdc.u_clk_up.stage1`` and ``stage2``;
                                                  the others passed (setup +1.032 ns, hold
                                                  +0.036 ns at the fast corner)
D2    the entry as a reset scheme in              base_lp: crossings 9 of 9. The base
      signoff/common.toml                         revision: crossings failed, ``the entry
                                                  matches no crossing``
D3    the entry in signoff/crossings_m2.toml,     base_lp: crossings 9 of 9
      included by the seven revisions with
      stepping m2's function (06884e0)
E     the reset-tree report on C2                 stopped: a tree rooted at the new gate has
                                                  no clock pin and no cell
E2    logic roots reported (5f8e874)              written; the fall of ``rst_n`` to
                                                  ``pslverr`` through the clears: 6.581 ns
                                                  slow, 3.943 ns typical, 2.515 ns fast
F     ``make m2``: the metal change gains the     five m2 revisions: every compare point
      clear (24d6daf)                             equal to the new m2 reference netlists, 2
                                                  spare cells more each (32 in ddm, 44 in
                                                  ddm64), 0 routing markers, wiring faults
                                                  or antenna violations, no cell added
====  ==========================================  ===========================================

3. Why a clear, and what it leaves
==================================

The fall of ``rst_n`` is asynchronous to ``pclk``, so any mend makes the refusal follow
an asynchronous event. A clear of ``clk_up``'s own synchronizer keeps its release at
``pclk`` edges and is timed as a recovery path under the existing 8.0 ns bound from
``u_rst_clk.stage2``, with no new SDC line; its clear arc is reasoned in
doc/crossings.rst, section 7. The readers of ``clk_up`` that take the fall within an
edge's setup and hold window may disagree for one edge; the write that ends there can
complete either way, which doc/interface.rst, section 9.2, states with the window: the
8 ns output budget of ``pslverr`` plus the path of run E2.

The metal change needs two spare gates per revision, next to ``u_clk_up``; the lp
layout is made again from its RTL, since its netlist changes with the synthesis.
