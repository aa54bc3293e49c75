.. ---------------------------------------------------------------------------
.. runs/records/metal_trial.rst: trial of the metal-only mode on the routed base
.. ---------------------------------------------------------------------------

==========================================
Run record: metal-only trial
==========================================

1. Runs
=======

The trial is not delivered and not part of ``make signoff``; doc/eco.rst, section 10,
describes the mode and the stages. Two runs:

* run A: ``make -k trial`` at commit fa4ac7d on the first layout with spare groups
  (commit a72980f, later replaced), 2026-12-24 12:30 to 13:06 (section 4 below);
* run B: ``make -k trial`` and ``make negative-metal`` on the second base as released
  (layout of commit 8cd7596), with the trial's choice of spare and the negative case's
  choice of driver corrected after run A's scripts failed on it (section 2),
  2026-12-24 13:20 to 13:29.

Logs of run B: build/ddm/trial/logs/ (probe.log, round1.log, round1_signoff.log,
round2.log, stream.log, signoff.log, path_before.log, path_after.log, equiv.log);
reports build/ddm/trial/round1.txt, round2.txt, after.txt; sign-off folders
build/trial_probe, build/signoff_trial_round1, build/signoff_trial; equivalence
build/equiv/trial; negative case build/own/negative/metal.txt.

2. Run B on the second base
===========================

First attempt with run A's scripts: round 1 took the candidate whose driver spends the
most time on its path, ``u_nci._0078_`` of ``u_nci._1000_``, and the free spare buffer
nearest to the driver, ``spare_23_buf``, 40 um away; no load of the net lay nearer to
that spare than to the driver, so the repeater would have served nothing, and the round
stopped ("no load of u_nci._0078_ lies nearer to spare_23_buf than to its driver").
The negative case's resize stopped too: its three candidate drivers (``sg13g2_nand2_2``,
``sg13g2_a22oi_1``, ``sg13g2_and2_2``) have no larger size. The trial now takes, in the
order of their drivers' time on the path, the first candidate for which one of the four
free spare buffers nearest to the driver lies nearer than the driver to one of its
loads; the negative resize takes another size of its function (the next larger, else
the next smaller).

Probe of the base at 7.6368 ns: slack 39 of 39 and electrical 19 of 19 pass; setup
+0.112 ns, hold +0.047 ns.

Round 1 (build/ddm/trial/round1.txt)::

   candidates: weak drivers (drive 1, or no larger size in the kit) of nets with over 150 um of
     routed wire on the worst paths of the setup ends under 0.25 ns at 7.6368 ns, no SRAM read path:
     u_nci._1399_/Y (sg13g2_nand2_2) drives u_nci._0477_: 167.5 um of wire, 163.2 um span, 1 loads,
       0.269 ns on the path u_nci.s3_pair -> u_nci.ev_bin_sat (slack 0.112 ns)
     u_nci._1000_/Y (sg13g2_a22oi_1) drives u_nci._0078_: 244.3 um of wire, 235.4 um span, 3 loads,
       0.741 ns on the path u_nci.s3_pair -> u_nci.din_r[63] (slack 0.175 ns)
     u_nci._1066_/X (sg13g2_and2_2) drives u_nci._0144_: 191.3 um of wire, 190.7 um span, 2 loads,
       0.219 ns on the path u_nci.s3_pair -> u_nci.din_r[63] (slack 0.175 ns)
   chosen: u_nci._0078_, whose driver u_nci._1000_ spends 0.741 ns on its path, the longest of the
     candidates that a nearby spare serves
   spare: spare_24_buf, among the four free sg13g2_buf_4 nearest to u_nci._1000_ (spare_23_buf 40.3 um,
     spare_24_buf 227.5 um, spare_39_buf 372.9 um, spare_25_buf 427.6 um), the nearest that lies
     nearer than the driver to one of the loads
   repeater spare_24_buf (sg13g2_buf_4) on u_nci._0078_ of u_nci._1000_: input on u_nci._0078_,
     3 far loads (u_nci._1001_/B, u_nci._1613_/A1, u_nci._1614_/A1) on the new net spare_24_buf_net;
     spare ties routed again: spare_tie_24_2_net
   Instances against the start: all 137745 (fillers, tie cells, spares and macros included) with the
     same master, place and orientation; none added or removed
   Routing: 3 nets routed again (spare_24_buf_net, spare_tie_24_2_net, u_nci._0078_); antennas cured
     by metal bridges alone, 0 bridge repair rounds, no diode; 0 routing markers, 0 wiring faults,
     0 antenna violations

Sign-off of round 1 (``--only slack,frozen``, build/signoff_trial_round1): frozen 5 of
5, slack 39 of 39. Round 2 (hold repair by spare chains) found no end under 0 ns at the
fast corner and changed nothing.

Sign-off of the trial (``signoff run signoff/ddm_trial.toml -j 4 --only
frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics --out
build/signoff_trial``, at the base period 8.4268 ns)::

   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  frozen       5 of 5 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  routing      6 of 6 items passed, 155 s
   figures: ... period_ns=8.4268 setup_slack_ns=0.90151 hold_slack_ns=0.046641

Its figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 3; frozen keeps ``base_layers``, ``pins``, ``outline``, ``clock_tree`` and
``logic``.

The path with sign-off's parasitics (build/ddm/trial/after.txt)::

   base (build/trial_probe parasitics):
   path u_nci.s3_pair$_DFF_PP0_/Q -> u_nci.din_r[63]$_DFF_P_/D through u_nci._1000_/Y: setup slack 0.1751 ns (slow corner)
   whole layout at 7.6368 ns: setup 0.112 ns, 0 failing ends; hold 0.047 ns, 0 failing ends
   trial (build/signoff_trial parasitics):
   path u_nci.s3_pair$_DFF_PP0_/Q -> u_nci.din_r[63]$_DFF_P_/D through spare_24_buf/X: setup slack 0.2789 ns (slow corner)
   whole layout at 7.6368 ns: setup 0.111 ns, 0 failing ends; hold 0.047 ns, 0 failing ends
   hold through spare_24_buf/X at the fast corner: 0.4336 ns, u_nci.pair1[32] -> u_nci.din_r[32]

The project's own equivalence stage (build/equiv/trial/result.txt): "PASS: both checks
equivalent; 45 spare registers (spare_*) read by nothing in functional mode".

``make negative-metal`` (build/own/negative/metal.txt)::

   PASS negative-metal: the metal-only mode refused both edits and wrote no database
   resize: metal: resized u_nci._1399_ from sg13g2_nand2_2 to sg13g2_nand2_1 -> exit 1, metal: refused
     after the edits: ... 1 resized (u_nci._1399_ (sg13g2_nand2_2 -> sg13g2_nand2_1)); no database written
   add: metal: added metal_negative_buffer8635 (sg13g2_buf_4) after u_nci._1000_ on u_nci._0078_
     -> exit 1, metal: refused after the edits: ... 1 added (metal_negative_buffer8635); no database written

3. Figures of run B
===================

.. list-table::
   :header-rows: 1

   * - figure
     - second base
     - trial
   * - path ``u_nci.s3_pair`` to ``u_nci.din_r[63]`` at 7.6368 ns (sign-off's parasitics)
     - +0.175 ns
     - +0.279 ns
   * - worst setup at 7.6368 ns, slow corner
     - +0.112 ns (``u_nci.ev_bin_sat``)
     - +0.111 ns (the same end)
   * - worst hold, fast corner
     - +0.047 ns
     - +0.047 ns
   * - instances added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 of 137,745 instances (fillers included)
   * - spares used
     - none
     - 1: ``spare_24_buf``
   * - nets routed again
     - not applicable
     - 3
   * - trial sign-off (9 checks at 8.4268 ns)
     - not applicable
     - all pass
   * - own equivalence
     - not applicable
     - equivalent to ``1_synth.v`` and to the RTL, 45 spare registers left out

4. Run A on the first layout with spares (replaced)
===================================================

Run A's base had no port buffer on ``pwdata[2]`` (fixed in the second base) and
another placement; its trial buffered the net of ``rebuffer7014`` on the path from
``m_axis_tready`` and needed a second round of spare chains for hold. Its report lines,
kept as run:

A.2. Report lines
~~~~~~~~~~~~~~~~~

Probe of the base at 7.6368 ns (``signoff run signoff/ddm_fast.toml -D variant=base -j 4
--only slack,electrical --out build/trial_probe``)::

   FAIL  electrical   18 of 19 items passed, 87 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[2]
   PASS  slack        39 of 39 items passed, 88 s
   figures: period_ns=7.6368 setup_slack_ns=0.22865 hold_slack_ns=0.026611

Round 1 (build/ddm/trial/round1.txt)::

   setup 0.229 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.023 ns (both corners), 0 failing ends
   candidates: weak drivers (drive 1, or no larger size in the kit) of nets with over 150 um of routed
     wire on the worst paths of the setup ends under 0.25 ns at 7.6368 ns, no SRAM read path through them:
     rebuffer7014/X (sg13g2_buf_1) drives net6808: 1269.7 um of wire, 634.0 um span, 1 loads, 0.978 ns
       on the path m_axis_tready -> u_axis.m_axis_tvalid$_DFF_PP0_/D (slack 0.229 ns)
     u_axis._0769_/X (sg13g2_or2_2) drives u_axis._0019_: 238.6 um of wire, 233.8 um span, 4 loads,
       0.416 ns on the path m_axis_tready -> u_axis.m_axis_tvalid$_DFF_PP0_/D (slack 0.229 ns)
   chosen: net6808, whose driver rebuffer7014 spends the most time on its path (0.978 ns)
   spare: spare_24_buf, the free sg13g2_buf_4 nearest to rebuffer7014 (centre to centre, the nearest
     four: spare_24_buf 145.4 um, spare_23_buf 175.2 um, spare_25_buf 345.6 um, spare_40_buf 425.2 um)
   repeater spare_24_buf (sg13g2_buf_4) on net6808 of rebuffer7014: input on net6808, 1 far loads
     (u_axis._0768_/B) on the new net spare_24_buf_net; spare ties routed again: spare_tie_24_2_net
   Instances against the start: all 137079 (fillers, tie cells, spares and macros included) with the
     same master, place and orientation; none added or removed
   Routing: 3 nets routed again (net6808, spare_24_buf_net, spare_tie_24_2_net); antennas cured by
     metal bridges alone, 0 bridge repair rounds, no diode; 0 routing markers, 0 wiring faults,
     0 antenna violations

The 0.978 ns is the driver's stage on the path as the query reads it (from the arrival
at its input); with its input's own edge the report of the path gives 1.014 ns.

Sign-off of round 1 (``--only slack,frozen``, build/signoff_trial_round1)::

   PASS  frozen       5 of 5 items passed, 50 s
   FAIL  slack        38 of 39 items passed, 90 s
           fail hold/func/fast_1p32V_m40C: -0.053223 ns (at least 0), m_axis_tready to
           u_axis.rd_ptr[1]$_DFFE_PP0P_/D; 7 of 16955 endpoints miss, by 0.264 ns in all

Round 2 (build/ddm/trial/round2.txt)::

   setup 0.348 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold -0.057 ns (both corners), 7 failing ends
   hold ends on net6294 (driver rebuffer6500/X, setup slack through it 2.118 ns at 7.6368 ns):
     u_axis.rd_ptr[0] -0.057 ns, rd_ptr[1] -0.053 ns, rd_ptr[2] -0.018 ns, count[0] -0.013 ns;
     nearest group with buf, inv0, inv1 free: spare_42_buf, spare_42_inv0, spare_42_inv1, 182.0 um
   chain spare_42_buf -> spare_42_inv0 -> spare_42_inv1 between rebuffer6500 (net6294) and its 2 loads
     (rebuffer4231/A, u_axis._1489_/A), now on spare_42_inv1_net
   hold ends on net2179 (driver rebuffer2178/X, setup slack through it 2.536 ns at 7.6368 ns):
     u_axis.count[1] -0.049 ns, count[3] -0.048 ns, count[2] -0.041 ns;
     nearest group with buf, inv0, inv1 free: spare_41_buf, spare_41_inv0, spare_41_inv1, 198.3 um
   chain spare_41_buf -> spare_41_inv0 -> spare_41_inv1 between rebuffer2178 (net2179) and its 2 loads
     (u_axis._1480_/B, u_axis._1478_/B), now on spare_41_inv1_net
   Routing: 12 nets routed again (net2179, net6294, spare_41_buf_net, spare_41_inv0_net,
     spare_41_inv1_net, spare_42_buf_net, spare_42_inv0_net, spare_42_inv1_net, spare_tie_41_0_net,
     spare_tie_41_2_net, spare_tie_42_0_net, spare_tie_42_2_net); antennas cured by metal bridges
     alone, 0 bridge repair rounds, no diode; 0 routing markers, 0 wiring faults, 0 antenna violations

Sign-off of the trial (``signoff run signoff/ddm_trial.toml -j 4 --only
frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics --out
build/signoff_trial``, at the base period 8.4268 ns)::

   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  frozen       5 of 5 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 137 s
   FAIL  electrical   18 of 19 items passed, 137 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[2]
   PASS  slack        39 of 39 items passed, 138 s
   PASS  routing      6 of 6 items passed, 158 s
   figures: ... period_ns=8.4268 setup_slack_ns=1.1372 hold_slack_ns=0.022005
   SIGNOFF FAIL ddm-trial (not signed off): 8 passed; failed: electrical; not run: ...

Its report gives cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 15; frozen's items ``base_layers``, ``pins``, ``outline``, ``clock_tree``
and ``logic`` each "0 changes"; equiv's registers item "8093 of 8093 registers' next
states proved equal to the synthesised netlist".

The path with sign-off's parasitics (build/ddm/trial/after.txt)::

   base, build/trial_probe parasitics:
   path m_axis_tready -> u_axis.m_axis_tvalid$_DFF_PP0_/D through rebuffer7014/X: setup slack 0.2287 ns (slow corner)
   hold through rebuffer7014/X at the fast corner: 0.0232 ns, m_axis_tready -> u_axis.rd_ptr[0]$_DFFE_PP0P_/D
   trial, build/signoff_trial parasitics:
   path m_axis_tready -> u_axis.m_axis_tvalid$_DFF_PP0_/D through spare_24_buf/X: setup slack 0.6687 ns (slow corner)
   whole layout at 7.6368 ns: setup 0.348 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.022 ns (both corners), 0 failing ends
   hold through spare_24_buf/X at the fast corner: 0.0221 ns, m_axis_tready -> u_axis.count[1]$_DFF_PP0_/D

The project's own equivalence stage (build/equiv/trial/result.txt) in the make run at
fa4ac7d, before the stage accepted spare registers, failed: the netlist proof against
1_synth.v ended in exit 2 after 7.1 s with no answer, since the registers did not pair
one to one (26,163 and 42,574 compare points, 8,119 and 8,164 registers), and the RTL
proof passed (exit 0, 4.6 s). The excerpt of that result is in
tools/logs/metal_trial_equiv.txt.

and ``make trial-equiv`` again after that stage was merged (commit 500e883, 13:06, same
database; ``make equiv-cts`` passes there with 45 spare registers)::

   PASS  spares   45 spare registers (spare_*) read by nothing in functional mode: their outputs
         reach 45 pins that functional mode does not read, 45 outputs open
   PASS  netlist  exit 0     0.6 s  layout netlist = 1_synth.v
         compare points (golden, netlist): 26163 42349; registers: 8119 8119; one-sided: 0 0
   PASS  rtl      exit 0     4.5 s  layout netlist = RTL
   PASS: both checks equivalent; 45 spare registers (spare_*) read by nothing in functional mode

``make negative-metal`` (build/own/negative/metal.txt)::

   PASS negative-metal: the metal-only mode refused both edits and wrote no database
   resize: metal: resized rebuffer7014 from sg13g2_buf_1 to sg13g2_buf_2 -> exit 1, metal: refused
     after the edits: a metal-only change adds, removes, resizes and moves no cell, and this one has
     1 resized (rebuffer7014 (sg13g2_buf_1 -> sg13g2_buf_2)); no database written
   add: metal: added metal_negative_buffer8589 (sg13g2_buf_4) after rebuffer7014 on net6808 -> exit 1,
     metal: refused after the edits: ... 1 added (metal_negative_buffer8589); no database written

A.3. Diagnosis
~~~~~~~~~~~~~~

At 7.6368 ns the base has one setup end under 0.25 ns, the stream valid register fed
from ``m_axis_tready``; the SRAM read paths follow at +0.348 ns and are left out by the
query. On that path the repair buffer ``rebuffer7014`` (``sg13g2_buf_1``) drives
1,270 um of wire (634 um between its pins) to one load: 0.19 pF, 1.2 ns of slew,
1.014 ns.

The repeater moves that wire to ``spare_24_buf``: the path gains 0.44 ns at the slow
corner. The paths from the same port into ``u_axis.rd_ptr`` and ``u_axis.count``
share the net and had +0.023 ns of hold at the fast corner (the port's minimum input
delay is 0 ns); they became 0.08 ns faster and failed hold by up to 0.053 ns in round
1's sign-off.

The base layout has no port buffer on ``pwdata[2]``: its net reaches ``u_apb._0596_``
(``sg13g2_nor4_1``) and the delay cell ``hold7852`` straight from the port. Sign-off's
electrical check fails there in the base's probe and in the trial alike.

The own equivalence stage paired registers one to one, and the layout holds 45 spare
flip-flops more than ``1_synth.v``: its netlist check stopped undecided on every layout
with spares until it learned to leave out registers named ``spare_*`` that nothing
reads in functional mode.

A.4. Fix
~~~~~~~~

Round 2 delays only the branches of the failing hold ends with spare chains (a
``sg13g2_buf_4`` and an inverter pair each, from groups 42 and 41), at nets whose
drivers keep over 2.1 ns of setup slack at 7.6368 ns. Both rounds changed connections
and wires only. The missing port buffer is not changed by the trial.

A.5. Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the trial's figures; the path figures are at 7.6368 ns, the sign-off
figures at the base period.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trial (round 2)
   * - net6808: wire, driver's delay (slow corner)
     - 1,269.7 um to one load, 1.014 ns
     - 146.6 um to ``spare_24_buf``, 0.303 ns; ``spare_24_buf_net`` 1,285.4 um, 0.400 ns
   * - path ``m_axis_tready`` to ``u_axis.m_axis_tvalid`` at 7.6368 ns (sign-off's parasitics)
     - +0.229 ns
     - +0.669 ns
   * - worst setup at 7.6368 ns, slow corner
     - +0.229 ns
     - +0.348 ns (an SRAM read path)
   * - worst hold, fast corner (sign-off)
     - +0.0266 ns
     - +0.0220 ns (after round 1: -0.053 ns, 7 ends)
   * - hold of u_axis.rd_ptr[0], count[1], count[3] (fast corner)
     - +0.023, +0.031, +0.032 ns
     - +0.088, +0.022, +0.027 ns
   * - instances added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 of 137,079 instances (fillers included)
   * - spares used
     - none
     - 7: spare_24_buf; spare_41_buf, inv0, inv1; spare_42_buf, inv0, inv1
   * - nets routed again
     - not applicable
     - 15 (3 in round 1, 12 in round 2)
   * - sign-off (--only frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics)
     - electrical fails in the probe (pwdata[2])
     - 8 pass, electrical fails (pwdata[2])
   * - own equivalence
     - not run
     - equivalent to ``1_synth.v`` (8,119 registers paired, 45 spare registers left out) and to the RTL
