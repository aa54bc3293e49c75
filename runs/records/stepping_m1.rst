.. ---------------------------------------------------------------------------
.. runs/records/stepping_m1.rst: stepping m1 by metal only, its checks and record runs
.. ---------------------------------------------------------------------------

=========================================================
Record: stepping m1 on base, eco and fast, by metal only
=========================================================

1. Runs
=======

==========================  ==============================================================
item                        value
==========================  ==============================================================
reference netlists          ``make synth-m1`` (build/ddm_m1/1_synth.v, 8,094 registers);
                            build/ddm/1_synth.v with sha256 cd5d66e3...9b26, release
                            2.0's (``make check-synth-sha256``)
difference                  ``make m1-diff`` (flow/eco/m1_diff.tcl): 3,072 random vectors
                            on both netlists; the D of ``u_apb.irq_q``,
                            ``prdata_q[0]``, ``prdata_q[1]``, ``prdata_q[12]`` and the new
                            register ``u_apb.ie_binsat`` differ, 18,017 compare points
                            equal
change                      ``make m1-base``, ``m1-eco``, ``m1-fast``
                            (flow/eco/m1_change.tcl); fast_m1 from the fast revision
                            after round 2
sign-off subsets            ``make m1-check-REV``: ``--only frozen,slack,electrical,
                            routing,antenna,equiv,structure,placement -j 4``
                            (build/m1probe_REV): 8 of 8 pass in all three
whole sign-offs             ``make signoff-REV_m1 RECORD=1`` one at a time, 7 jobs
                            (``SIGNOFF_JOBS``), at commit 5d96fd2; they wrote the
                            rows ddm-base-m1, ddm-eco-m1, ddm-fast-m1 of runs/signoff.csv
own checks                  the targets of doc/signoff.rst, section 4, on the same
                            layouts
==========================  ==============================================================

2. The change
=============

The same 13 spare cells in all three revisions (m1_spares.txt of each):

=========  =============================================  ====================================
group      cells and pins                                 function
=========  =============================================  ====================================
44 (pclk)  ``spare_44_ff`` D; ``spare_44_mux`` A0 = its   IE_BINSAT: held unless an accepted
           Q, A1 = ``pwdata[12]`` (net7651, after the     CTRL write (``wr_ctrl``,
           input and hold buffers), S = ``u_apb._0251_``  ``u_apb._0251_``) loads
                                                          ``pwdata[12]``
44 (pclk)  ``spare_44_aoi`` (sticky[4], IE_BINSAT,        ``irq_q`` D = D_old | (BIN_SAT and
           D_old), ``spare_44_inv1``                      IE_BINSAT)
34 (clk)   ``spare_34_nand1``, ``nor1``, ``aoi``,         ``prdata_q[12]`` D = D_old | (CTRL
           ``inv1``                                       read and IE_BINSAT)
43 (pclk)  ``spare_43_nor1``, ``aoi``, ``inv1``           ``prdata_q[1]`` D = D_old | ID read
33 (clk)   ``spare_33_inv1``, ``aoi``                     ``prdata_q[0]`` D = D_old and not ID
                                                          read
=========  =============================================  ====================================

26 nets routed again by the change (sign-off's frozen check counts 35 nets with other
wires), 5,650 um of wire added, no routing marker, wiring fault or antenna violation, no
cell added, moved, resized or removed (doc/eco.rst, section 11.3 gives each net).

3. Sign-off figures of the record runs
======================================

From build/signoff_REV/report.json of the whole sign-offs with ``--record`` (the start's
figure in brackets, from runs/signoff.csv):

==================  ==================  ==================  ==================
figure              base_m1             eco_m1              fast_m1
==================  ==================  ==================  ==================
verdict             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup (slow)        +0.902 (+0.902)     +0.621 (+0.621)     +0.315 (+0.315)
worst hold (fast)   +0.0145 (+0.0466)   +0.0145 (+0.0466)   +0.0145 (+0.0466)
power, mW           47.70 (47.70)       49.32 (49.32)       52.60 (52.60)
IR drop             0.061 %             0.063 %             0.067 %
placed cells        43,466              43,466              43,468
nets rerouted       35                  35                  35
==================  ==================  ==================  ==================

The worst hold of each m1 revision is the changed ``pclk`` path from ``paddr[7]`` to
``u_apb.prdata_q[1]``; ``clk`` hold stays +0.0467 ns. The m1 timing check
(``make m1-timing-REV``, build/ddm/REV_m1/m1_timing.txt) gives ``clk`` setup and hold of
each m1 revision equal to its start's to 0.0001 ns, and the changed ``pclk`` paths: setup
+6.087 ns or more (``prdata_q[0]`` from ``paddr[11]``), hold +0.015 ns or more
(``prdata_q[1]`` from ``paddr[7]``), the same in all three.

4. Own checks
=============

Results on base_m1 (eco_m1 and fast_m1 read the same, with their names):

* ``check-equiv-m1-base``: equivalent to build/ddm_m1/1_synth.v and the RTL of
  design_m1.json; 44 spare registers unread, 1 paired by list (``spare_44_ff`` =
  ``u_apb.ie_binsat$_DFFE_PP0P_``).
* ``check-placed-m1-base``: the 13 spare cells of m1_spares.txt used as listed (1
  flip-flop), each off its ties with its listed pins on their nets, every other spare
  tied and open.
* ``check-masks-m1-base``: build/ddm/base_m1/final.gds equals build/ddm/base/final.gds in
  every layer below Metal1 (XOR empty: Activ, GatPoly, Cont, pSD, NWell hold shapes; the
  other 51 datatypes below Metal1, fill included, hold none in either).
* scan: 9 of 9 chains flushed, 8,138 flip-flops (45 spare); reset: 44 spare flip-flops
  0 after their domain's reset, ``spare_44_ff`` = ``u_apb.ie_binsat`` 0 after each pulse
  of its reset and each window, data input not forced; clocks: clk 1.826 / 0.415 ns,
  pclk 0.779 / 0.062 ns at the slow corner.
* negative tests: ``negative-equiv-m1-unlisted`` (``spare_0_ff`` read in functional
  mode), ``negative-equiv-m1-golden`` (no flip-flop ``u_apb.ie_binsat`` in the first
  stepping's netlist), ``negative-placed-m1`` (``spare_0_nand0/A`` off its tie and not
  listed; ``spare_1_buf`` listed but tied), ``negative-masks`` (one nand2 moved by 0.48
  um: Activ 1/0 4 polygons of XOR), ``negative-synth-sha256`` (one cell changed),
  ``negative-m1-scd`` (``spare_44_ff/SCD`` moved: refused, no database),
  ``negative-m1-timing`` (base_m1 against the fast layout: clk setup 0.2025 ns apart,
  2.40 % of the period) all fail their check as expected.
