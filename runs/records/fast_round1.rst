.. ---------------------------------------------------------------------------
.. runs/records/fast_round1.rst: fast round 1 at 130.944 MHz
.. ---------------------------------------------------------------------------

=======================================
Run record: fast round 1
=======================================

1. Run
======

``make fast`` at commit 59dc244 (flow/eco/fast_round1.tcl on the routed base
build/ddm/base/final.odb, the layout of release 1.0). The target runs a sign-off probe
of the base at 7.6368 ns (``slack`` and ``electrical`` only, build/fast_probe), the round,
the equivalence stage on the round's database, a sign-off of the round (``slack``,
``electrical``, ``frozen``; build/signoff_fast_round1), and the stream. Logs:
build/ddm/fast/logs/ (probe.log, round1.log, round1_equiv.log, round1_signoff.log,
stream.log) and the round's report build/ddm/fast/round1.txt, all of 2026-12-24 06:20
to 06:27. doc/eco.rst, section 7, describes the plan and the edits.

2. Report lines
===============

The probe, with sign-off's extraction of the base at 7.6368 ns::

   PASS  electrical   19 of 19 items passed, 73 s
   FAIL  slack        38 of 39 items passed, 74 s
           fail setup/func/slow_1p08V_125C: -0.21439 ns (at least 0), m_axis_tready to u_axis.m_axis_tvalid$_DFF_PP0_/D; 1 of 16922 endpoints miss, by 0.2144 ns in all
   figures: period_ns=7.6368 setup_slack_ns=-0.21439 hold_slack_ns=0.031545

The round (build/ddm/fast/round1.txt)::

   setup -0.214 ns (slow corner), 1 failing ends, TNS -0.214 ns; hold 0.018 ns (both corners), 0 failing ends
   hold chain hold7606, hold7607, hold7608, hold7609 (0.956 ns at the fast corner) moved from the data pin
     of u_axis.m_axis_tvalid$_DFF_PP0_ to u_axis._1497_/A2, the only input whose hold needs it
     (B1 hold 1.152 ns, 0.196 ns without the chain; A1 hold 1.237 ns, 0.281 ns without the chain;
     A2 hold 0.293 ns, -0.663 ns without the chain); setup of u_axis.m_axis_tvalid$_DFF_PP0_/D -0.214 -> 2.298 ns
   wire buffer eco_wire_buffer8184 (sg13g2_buf_4) after u_nci._1000_ (sg13g2_a22oi_1), whose net u_nci._0078_ spans 274 um
   wire buffer eco_wire_buffer8185 (sg13g2_buf_4) after u_nci._1002_ (sg13g2_a22oi_1), whose net u_nci._0080_ spans 255 um
   timing repair: hold
   added 4, resized 0, moved 0, removed 0 of 43002 instances: 0.0093 % changed (allowance 4 %, 1720 instances)
   rewired (master and place kept, connections changed): 5 (hold7606, hold7607, hold7608, hold7609, u_axis._1497_)
   added: eco_wire_buffer8184, eco_wire_buffer8185, hold8186, hold8187
   Routing: 11 nets routed again; 0 diodes added; 0 routing markers, 0 wiring faults, 0 antenna violations
   setup 0.284 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.096 ns (both corners), 0 failing ends
   hold on the changed paths: 20 pins of changed and rewired instances, worst hold slack 0.187 ns at hold8186/A

The equivalence stage (build/ddm/fast/round1.equiv): netlist check against
``1_synth.v`` equivalent (exit 0, 8,119 registers paired), RTL check equivalent (exit 0),
with ``scan_en`` and ``test_mode`` held at 0. The round's sign-off::

   PASS  frozen       5 of 5 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        39 of 39 items passed, 78 s
   figures: period_ns=7.6368 setup_slack_ns=0.28237 hold_slack_ns=0.056224

Its report gives cells_added 4, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 12.

3. Diagnosis
============

One end fails at the grade. The stream valid register's data pin sits behind four
delay cells that the base flow's hold repair added for the short path from
``m_axis_tready`` through the port buffer into pin A2 of ``u_axis._1497_``; the long
path from the same port through the inverter string into pin B1 takes their 2.61 ns
too. The next paths, from ``u_nci.s3_pair``, pass ``u_nci._1000_``, a drive-1 gate that
drives a 274 um net (0.815 ns). The SRAM read paths (+0.282 ns) follow.

The hold repair of the round found the stream data end ``m_axis_tdata[18]`` at
0.016 ns with the probe's parasitics, under the round's trigger of 0.02 ns, and added
two buffers; sign-off had read 0.0315 ns there.

4. Fix
======

The chain moved to the branch that needs it, one buffer after each of the two weak
drivers, and the two hold buffers of the repair; nothing resized, moved or removed.

5. Figures before and after
===========================

The table gives the figures at 7.6368 ns before and after the round.

.. list-table::
   :header-rows: 1

   * - figure
     - base at 7.6368 ns (probe)
     - after round 1
   * - setup slack, slow corner (sign-off's extraction)
     - -0.214 ns (1 of 16,922 ends)
     - +0.282 ns (round's sign-off; an SRAM read path)
   * - hold slack (sign-off's extraction)
     - +0.0315 ns
     - +0.0562 ns
   * - instances added, resized, moved, removed
     - not applicable
     - 4, 0, 0, 0 of 43,002 (0.0093 %, allowance 1,720); 5 rewired
   * - nets routed again
     - not applicable
     - 11 (sign-off's nets_rerouted: 12)
   * - equivalence to the frozen netlist and to the RTL
     - not applicable
     - equivalent (both)
