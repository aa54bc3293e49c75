.. ---------------------------------------------------------------------------
.. runs/records/fast_round2.rst: fast round 2 at 130.944 MHz on the second base
.. ---------------------------------------------------------------------------

=======================================
Run record: fast round 2
=======================================

1. Run
======

``make fast`` on 2026-12-24, 17:56 to 18:02, with ``mk/eco.mk`` listing the rounds
``1 2`` of the fast revision (``ECO_SCRIPT_fast_2 = flow/eco/fast_round2.tcl``). Since
``flow/eco/eco.tcl`` is an input of every round, the make redid the probe
(build/fast_probe), round 1, its equivalence and its sign-off
(build/signoff_fast_round1), then round 2 from ``build/ddm/fast/round1.odb`` with the
parasitics of round 1's sign-off (``build/signoff_fast_round1/parasitics``), its
equivalence (build/equiv/fast_round2), its sign-off (``slack``, ``electrical``,
``frozen``; build/signoff_fast_round2) and the stream. Round 1 came out as in
runs/records/rounds_2_0.rst (2 wire buffers; sign-off setup +0.11234 ns, hold
+0.046641 ns). Logs: build/ddm/fast/logs/round2.log, round2_equiv.log,
round2_signoff.log, stream.log; report build/ddm/fast/round2.txt.

Commands of the runs (the two place-and-route command lines as run are in
tools/logs/fast_round2_commands.txt):

* the reading of round 1's paths, timed with sign-off's parasitics of round 1, in a
  place-and-route session (``$(PNR)``, tools/tools.mk) of scratch scripts, not kept,
  with ``DDM_ECO_REVISION=fast``;
* a trial of the round into a scratch build folder, before the make: a place-and-route
  session of ``flow/eco/fast_round2.tcl`` with ``DDM_BUILD=build/fast_r2_try``,
  ``DDM_ECO_REVISION=fast``, ``DDM_ECO_START=build/ddm/fast/round1.odb`` and
  ``DDM_ECO_PARASITICS=build/signoff_fast_round1/parasitics``, which gave the same
  seven sizes as the make's round;
* the revision: ``make fast``;
* the sign-off subset, after the make::

      signoff run signoff/ddm_fast.toml --only slack,electrical,frozen,equiv,routing,antenna,placement,goals \
        -j 4 --out build/fast_r2_check

2. Reading of release 2.0's paths
=================================

Round 1's layout timed with its sign-off parasitics (the round reads 0.1116 ns, sign-off
0.1123 ns). Four setup ends lie under 0.30 ns at 7.6368 ns, three of them under
0.25 ns; the next end is 0.385 ns (``u_fft.u_rot.b_re[16]``) and the SRAM reads start
at 0.442 ns.

====================================  =========  ========================================
end                                   slack      cause
====================================  =========  ========================================
``u_nci.ev_bin_sat``                  +0.112 ns  bin adder carry chain, then a weak gate
                                                 on a long net and a string of five
                                                 inverters across the die
``u_nci.map_st[3]``                   +0.177 ns  the same path, branching off at the
                                                 fourth inverter
``u_nci.held_st[3]``                  +0.235 ns  the same path, branching off at the
                                                 third inverter
``u_axis.m_axis_tvalid``              +0.251 ns  ``m_axis_tready`` through the long
                                                 branch, into a hold chain in front of
                                                 the register
====================================  =========  ========================================

The three ``u_nci`` ends share one path from ``u_nci.s3_pair`` (at 1425, 1011 um):
four repeaters of the base flow (``rebuffer6066``, ``4221``, ``4222``, ``7246``,
0.69 ns), the saturating bin adder's carry chain from ``u_nci._1135_`` to
``u_nci._1378_`` (23 gates along y = 760 um, x = 1267 to 1535 um, 4.1 ns), then
``u_nci._1398_`` (``nand2b_1``), ``u_nci._1399_`` (``nand2_2``, the largest NAND2 of
the kit) on a 163 um net with 48 fF and 0.267 ns of slew, and ``u_nci._1405_``
(``a21o_2``, 0.335 ns for that slow input). From ``_1405_`` at x = 1729 um the signal
goes back west through ``rebuffer4517`` (``inv_4``, 380 um of net), ``rebuffer4518``,
``rebuffer6235``, ``rebuffer3145`` and ``rebuffer6234`` (``inv_4``, 431 um) into
``u_nci.ev_bin_sat`` at (817, 1193) um: 0.74 ns of inverters on some 1,700 um of wire,
the two ``inv_4`` being the weakest drivers of the longest nets. ``map_st[3]`` takes
the fourth inverter's output, ``held_st[3]`` the third's through ``rebuffer7957``.
Registers and macros keep their places, so the wire stays; what the round can change
are the drive strengths.

``u_axis.m_axis_tvalid``: the long branch from ``m_axis_tready`` (``input7``,
``rebuffer1802``, ``hold8037``, a delay cell, ``rebuffer6067`` across 814 um, then
``u_axis._0768_`` to ``_0860_`` with four ``inv_8`` on long nets) into pin B1 of
``u_axis._1497_``, whose output passes the hold chain ``hold8038`` to ``hold8041``
with three ``dlygate4sd3_1`` (1.9 ns at the slow corner) into the data pin. The chain
serves the short branch into pin A1 straight from ``input7`` (hold +0.169 ns at the fast
corner after the round, with the chain). Round 1's edit that moves a hold chain takes
chains of delay cells only and looks at ends under 0.05 ns, so it left this one.

3. Edits and their reasons
==========================

``flow/eco/fast_round2.tcl`` runs ``eco_edit_path_sizes`` (new in
``flow/eco/eco.tcl``) and then the standing repair (``eco_edit_repair``). The edit
takes the ends under 0.30 ns and, step by step, the gates on the worst path of each
end still under 0.33 ns; it tries every other size of each gate, times the four ends
with round 1's sign-off parasitics, and keeps the size that raises the sum of
min(slack, 0.33 ns) over the ends most, if the layout's worst setup slack does not
fall, hold on the gate's pins stays at 0.10 ns or more, and a larger cell finds only
fillers on the sites it gains to its right, in its row (so placement keeps its origin
and sign-off counts it resized, not moved). Registers, delay cells, the clock tree,
macros, tie cells and spare cells keep their sizes. Seven sizes, in the order kept
(the round's report)::

   size rebuffer4517 sg13g2_inv_4 -> sg13g2_inv_8: worst of the ends 0.112 -> 0.174 ns (sum gains 0.186 ns); hold on its pins 0.703 ns
   size u_nci._1398_ sg13g2_nand2b_1 -> sg13g2_nand2b_2: worst of the ends 0.174 -> 0.226 ns (sum gains 0.137 ns); hold on its pins 0.383 ns
   size u_nci._1138_ sg13g2_a21oi_1 -> sg13g2_a21oi_2: worst of the ends 0.226 -> 0.251 ns (sum gains 0.087 ns); hold on its pins 0.394 ns
   size rebuffer6234 sg13g2_inv_4 -> sg13g2_inv_8: worst of the ends 0.251 -> 0.251 ns (sum gains 0.056 ns); hold on its pins 0.736 ns
   size u_axis._0802_ sg13g2_inv_8 -> sg13g2_inv_16: worst of the ends 0.251 -> 0.296 ns (sum gains 0.045 ns); hold on its pins 0.193 ns
   size hold8037 sg13g2_buf_8 -> sg13g2_buf_1: worst of the ends 0.296 -> 0.311 ns (sum gains 0.016 ns); hold on its pins 0.183 ns
   size hold8040 sg13g2_buf_2 -> sg13g2_buf_4: worst of the ends 0.311 -> 0.320 ns (sum gains 0.009 ns); hold on its pins 0.168 ns
   gate sizes: step 8: no size gains 0.001 ns, worst of the ends 0.320 ns

* ``rebuffer4517`` and ``rebuffer6234``: the two ``inv_4`` on the 380 um and 431 um
  nets of the inverter string to ``ev_bin_sat``; an ``inv_8`` drives them with about
  half the slew;
* ``u_nci._1398_``: drives ``_1399_`` and a side load 31 um away; the larger size gives
  ``_1399_`` a faster input, and ``_1399_`` itself has no larger size;
* ``u_nci._1138_``: the carry chain's ``a21oi_1`` that drives two loads at the chain's
  start;
* ``u_axis._0802_``: ``inv_8`` on the 549 um net of the long branch from
  ``m_axis_tready``;
* ``hold8037``: a hold buffer of the base, ``buf_8`` for a 2 fF load; its smaller input
  lightens ``rebuffer1802``'s 617 um net on the same branch. Its own delay and hold
  (0.183 ns on its pins) stay;
* ``hold8040``: a buffer of the chain in front of ``m_axis_tvalid``, ``buf_2`` to
  ``buf_4``, for its 55 um net to the first delay cell. Hold on the short branch through
  pin A1 stays +0.169 ns.

Sizes tried and not kept, from the single trials of the reading (each alone, round 1's
parasitics): ``u_nci._1136_`` to ``or2_2`` (-0.032 ns on ``ev_bin_sat``, its larger
input slows ``_1135_``), ``u_nci._1378_`` and ``_1348_`` (-0.027 and -0.015 ns), and
``hold8552`` to ``buf_2`` (+0.072 ns on ``m_axis_tvalid``) and ``u_axis._0771_`` to
``inv_16`` (+0.038 ns), which the round leaves: their neighbours abut them, so the
larger cell would have to move. The ``u_nci`` ends stopped at the target (0.330 ns) with
sizes still open there (``rebuffer6066``, ``rebuffer7246``, ``u_nci._1145_``). No buffer, clone or pin swap
was needed: the ends reached the target with sizes alone. The repair then found setup
and hold above its margins (0.05 and 0.02 ns) and changed nothing.

4. Report lines
===============

The round (build/ddm/fast/round2.txt)::

   setup 0.112 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.047 ns (both corners), 0 failing ends
   gate sizes: 7 cells resized; setup of the ends: u_nci.ev_bin_sat$_DFF_PP0_/D 0.112 -> 0.330,
     u_nci.map_st[3]$_DFFE_PP0P_/D 0.177 -> 0.331, u_nci.held_st[3]$_DFFE_PP0P_/D 0.235 -> 0.397,
     u_axis.m_axis_tvalid$_DFF_PP0_/D 0.251 -> 0.320
   timing repair: none (setup and hold above their margins of 0.05 and 0.02 ns)
   added 0, resized 7, moved 0, removed 0 of 43468 instances: 0.0161 % changed (allowance 4 %, 1738 instances)
   resized: u_axis._0802_, u_nci._1138_, u_nci._1398_, rebuffer4517, rebuffer6234, hold8037, hold8040
   Routing: 17 nets routed again; 0 diodes added; 0 routing markers, 0 wiring faults, 0 antenna violations
   setup 0.345 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.075 ns (both corners), 0 failing ends
   hold on the changed paths: 17 pins of changed and rewired instances, worst hold slack 0.251 ns at hold8037/A

(the last two lines are the round's own estimate with the kit's nominal extraction).

Equivalence (build/ddm/fast/round2.equiv)::

   PASS  spares   45 spare registers (spare_*) read by nothing in functional mode
   PASS  netlist  exit 0  layout netlist = 1_synth.v  (registers: 8119 8119)
   PASS  rtl      exit 0  layout netlist = RTL

Sign-off of the round (build/signoff_fast_round2)::

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=7.6368 setup_slack_ns=0.31488 hold_slack_ns=0.046641

Sign-off subset (build/fast_r2_check)::

   PASS  placement    3 of 3      PASS  antenna   1 of 1      PASS  equiv     6 of 6
   PASS  frozen       5 of 5      PASS  electrical 19 of 19   PASS  slack     39 of 39
   PASS  routing      6 of 6
   ERROR goals        2 of 3 items passed: die_area_um2 and eco_changed_pct (0.020706, at
                      most 4) pass; bench_drain_cycles has no figure, since the bench
                      check, which measures it, is not in the subset
   figures: setup_slack_ns=0.31488 hold_slack_ns=0.046641 eco_changed_pct=0.020706

The goals item ``bench_drain_cycles`` is judged only in a run with the bench; the
subset cannot judge it, and the whole sign-off of the revision does.

5. Figures before and after
===========================

Sign-off's figures (function mode; build/signoff_fast_round1 before, build/signoff_fast_round2
after; the subset build/fast_r2_check gives the same slack):

=====================================  ==============  ==============
figure                                 after round 1   after round 2
=====================================  ==============  ==============
setup, slow corner                     +0.1123 ns      +0.3149 ns
setup, typical corner                  +1.7504 ns      +1.7689 ns
setup, fast corner                     +2.5776 ns      +2.5655 ns
hold, slow corner                      +0.2475 ns      +0.2475 ns
hold, typical corner                   +0.1309 ns      +0.1309 ns
hold, fast corner                      +0.0466 ns      +0.0466 ns
worst setup end                        ev_bin_sat      m_axis_tvalid
cells added, resized, moved, removed   2, 0, 0, 0      2, 7, 0, 0
against the base
nets routed again (sign-off)           5               24
eco_changed_pct                        0.0046          0.0207
=====================================  ==============  ==============

Cells changed against the allowance of 1,738 instances (4 % of the base's 43,466
counted cells and 6 macros): 9 of 1,738 for both rounds together (0.52 % of the
allowance), 7 of them in round 2. Hold at the fast corner is +0.0466 ns as before, at
the same end (``u_ctm.din_a_r[24]`` to ``CT0`` ``A_DIN[56]``), which no edit touches.

6. The chain of rounds in make
===============================

A round's sign-off reads the revision's ``final.def``, which the newest round writes.
When round 1's inputs changed after round 2 existed (here the equivalence stage's
script, ``tools/equiv/run.tcl``, changed at commit 51e2fcd, so round 1's equivalence
and sign-off ran again at 18:21), round 1's sign-off judged round 2's layout and left
its parasitics in build/signoff_fast_round1; round 2 then ran again from
``round1.odb`` with those parasitics (start read +0.191 ns instead of +0.112 ns), kept
six sizes, not seven (``rebuffer6234`` left out), and its sign-off gave +0.2861 ns.
``mk/eco.mk`` now holds a later round's ``final.odb`` and ``final.def`` aside while an
earlier round is signed off, with that round's database in their place, and puts them
back afterwards (in every case, a failing sign-off too). Runs that show it:

* ``rm build/ddm/stamps/fast_round2; make fast`` (18:40 to 18:43): round 2 from round 1
  with round 1's own parasitics gave the seven sizes of section 3 again and the same
  files, byte for byte, as the first run (sha256 of ``final.odb`` dd864880...,
  ``final.def`` 2d0dd90c..., ``final.gds`` dd00c8dd...); sign-off +0.31488 ns, hold
  +0.046641 ns;
* ``rm build/ddm/stamps/fast_round1_signoff; make fast`` (18:44): "fast: a later
  round's final.odb and final.def held aside for round 1's sign-off"; round 1's
  sign-off read +0.11234 ns (round 1's layout), round 2 did not run again, and
  ``final.odb``, ``final.def`` and ``final.gds`` kept the sums above.

7. What limits the slack now
============================

Round 2's ends after the round, with its sign-off parasitics: ``m_axis_tvalid``
+0.314 ns, ``u_nci.map_st[3]`` +0.367 ns, ``u_nci.ev_bin_sat`` +0.381 ns,
``u_fft.u_rot.b_re[16]`` +0.385 ns (not changed), ``u_nco.phase[31]`` +0.406 ns,
``u_nci.held_st[3]`` +0.408 ns, then the SRAM reads (``u_ctm.cap[0][38]``
+0.442 ns and more), which no edit of the logic can shorten.

``m_axis_tvalid`` keeps the hold chain that its pin A1 branch needs; with the chain in
front of A1 alone, pin B1's path would lose its 1.9 ns. Round 1's procedure for that
(``eco_edit_hold_chains``) takes delay cells only, and this chain holds four buffers
among them; the target was met without it, so no round takes it on. Beyond that, the
``u_nci`` paths keep their 1,700 um of wire from ``_1405_`` to ``ev_bin_sat``, and the
SRAM reads bound any grade of this base near 7.6368 - 0.442 = 7.19 ns.
