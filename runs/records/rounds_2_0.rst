.. ---------------------------------------------------------------------------
.. runs/records/rounds_2_0.rst: eco and fast rounds on the second base
.. ---------------------------------------------------------------------------

===============================================
Run record: eco and fast rounds, second base
===============================================

1. Run
======

``make -j2 eco fast`` at commit 574c29b (the second base of commit 8cd7596, the round
scripts flow/eco/round1.tcl and flow/eco/fast_round1.tcl unchanged since release 1.1,
and the equivalence stage that accepts unread spare registers), 2026-12-24 13:05 to
13:17: for each revision the sign-off probe of the base at its period (``slack`` and
``electrical``; build/eco_probe, build/fast_probe), the round, the equivalence stage,
the round's sign-off (``slack``, ``electrical``, ``frozen``; build/signoff_eco_round1,
build/signoff_fast_round1) and the stream. Logs: build/ddm/eco/logs/ and
build/ddm/fast/logs/; reports build/ddm/eco/round1.txt and build/ddm/fast/round1.txt.
doc/eco.rst, sections 6 and 7, describes the edits. The whole sign-offs of both
revisions are in runs/records/signoff_release_2_0.rst.

2. Report lines
===============

Probes::

   eco:  PASS electrical 19 of 19; PASS slack 39 of 39
         figures: period_ns=8.1459 setup_slack_ns=0.62146 hold_slack_ns=0.046641
   fast: PASS electrical 19 of 19; PASS slack 39 of 39
         figures: period_ns=7.6368 setup_slack_ns=0.11236 hold_slack_ns=0.046641

Eco round 1 (build/ddm/eco/round1.txt)::

   setup 0.621 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.047 ns (both corners), 0 failing ends
   port buffers: 0
   timing repair: none (setup and hold above their margins of 0.05 and 0.02 ns)
   added 0, resized 0, moved 0, removed 0 of 43466 instances: 0.0000 % changed (allowance 4 %, 1738 instances)
   Routing: 0 nets routed again; 0 diodes added; 0 routing markers, 0 wiring faults, 0 antenna violations

Fast round 1 (build/ddm/fast/round1.txt)::

   setup 0.112 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.047 ns (both corners), 0 failing ends
   hold chains: none in front of a setup end under 0.05 ns
   wire buffer eco_wire_buffer8635 (sg13g2_buf_4) after u_nci._1000_ (sg13g2_a22oi_1), whose net
     u_nci._0078_ spans 235 um; setup of u_nci.din_r[63]$_DFF_P_/D 0.175 -> 0.377 ns
   wire buffer eco_wire_buffer8636 (sg13g2_buf_4) after u_nci._1012_ (sg13g2_a22oi_1), whose net
     u_nci._0090_ spans 212 um; setup of u_nci.din_r[61]$_DFF_P_/D 0.584 -> 0.606 ns
   timing repair: none (setup and hold above their margins of 0.05 and 0.02 ns)
   added 2, resized 0, moved 0, removed 0 of 43466 instances: 0.0046 % changed (allowance 4 %, 1738 instances)
   Routing: 4 nets routed again; 0 diodes added; 0 routing markers, 0 wiring faults, 0 antenna violations
   hold on the changed paths: 4 pins of changed and rewired instances, worst hold slack 0.400 ns at eco_wire_buffer8635/X

Equivalence (build/ddm/eco/round1.equiv, build/ddm/fast/round1.equiv), both::

   PASS  spares   45 spare registers (spare_*) read by nothing in functional mode: their outputs
                  reach 45 pins that functional mode does not read, 45 outputs open
   PASS  netlist  exit 0  layout netlist = 1_synth.v
   PASS  rtl      exit 0  layout netlist = RTL

Sign-offs of the rounds::

   eco:  PASS frozen 5 of 5; PASS electrical 19 of 19; PASS slack 39 of 39
         figures: period_ns=8.1459 setup_slack_ns=0.62146 hold_slack_ns=0.046641
   fast: PASS frozen 5 of 5; PASS electrical 19 of 19; PASS slack 39 of 39
         figures: period_ns=7.6368 setup_slack_ns=0.11234 hold_slack_ns=0.046641

3. Diagnosis
============

The second base meets both periods before any round: its repairs aimed at the eco
margin (DR-8), and its setup slack at the base period, +0.902 ns, is 0.33 ns more than
the first base's (runs/records/base_2_0.rst). The eco round finds nothing to do. The
fast round's wire-buffer edit acts on the paths under 0.25 ns: two bin-data gates of
``u_nci`` with no larger size drive long nets. The worst end, ``u_nci.ev_bin_sat``
(+0.112 ns), is on another branch from ``u_nci.s3_pair`` and keeps its slack; it meets
the period, so no further edit was made.

4. Figures
==========

============================  ====================  ====================
figure                        eco (8.1459 ns)       fast (7.6368 ns)
============================  ====================  ====================
failing ends before           0                     0
edits                         none                  2 wire buffers
added/resized/moved/removed   0, 0, 0, 0            2, 0, 0, 0
share of the instances        0 %                   0.0046 %
share of the allowance        0 of 1,738            2 of 1,738 (0.12 %)
nets routed again             0                     4
setup after (sign-off)        +0.621 ns             +0.112 ns
hold after (sign-off)         +0.047 ns             +0.047 ns
============================  ====================  ====================
