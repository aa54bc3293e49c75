.. ---------------------------------------------------------------------------
.. doc/equivalence.rst: equivalence of the layout to the RTL
.. ---------------------------------------------------------------------------

==========================================
Ledbury-DDM: equivalence of the layout
==========================================

The equivalence stage proves, with the equivalence checker, that the netlist of a
layout checkpoint of ``ddm`` has the function of the synthesized netlist and of the RTL.
It runs on the clock tree checkpoint (``build/ddm/7_cts.odb``, also as the own check
``equiv-cts``, :doc:`checks`), on the routed base database (``build/ddm/base/final.odb``)
and on the database of every ECO round. The scan shift mode, which these proofs hold
off, is tested by the scan flush test (section 5). The stage's script, job files and
the checker's own commands and options are in ``tools/equiv/`` (``tools/README.rst``).

.. contents::
   :local:

1. What is compared
===================

Each run makes two proofs on the netlist that a place-and-route session writes from the
checkpoint (``read_db``, then ``write_verilog``; fillers, decoupling cells and antenna
diodes, found by their LEF class, are left out, since they carry no logic):

=========  ==========================================  ======================================
check      golden (design 1)                           what it covers
=========  ==========================================  ======================================
netlist    ``build/ddm/1_synth.v``, the synthesized    every change after synthesis: scan
           (frozen) netlist                            flip-flop swap, chain stitching, tie
                                                       cells, placement and hold repair,
                                                       clock tree, routing repair, ECO sizing
rtl        a reference that synthesis writes from      the whole implementation against the
           the RTL files of ``design.json``            RTL, synthesis included
=========  ==========================================  ======================================

Both proofs are made in functional mode:

* ``scan_en`` and ``test_mode`` are held at 0 (``constants``). The scan data inputs are
  then unread, the clock gates follow their enables, and the reset synchronizers are not
  bypassed.
* The output ``scan_out`` is taken off both designs: the RTL reference is written
  without the port; in a copy of each netlist the port leaves the module header and its
  declaration becomes a wire. Synthesis ties ``scan_out`` low and the layout
  drives it from the chains, so the port differs by design.
* The six SRAM macros are boxes (the Liberty views give them no function) and are
  compared at their pins: every input pin of every macro must receive the same function
  in both designs.

Not covered: scan shift (section 5); glitches on clocks, clears and crossings, and the
crossings themselves (``control_rule: off``, below; the crossings are the subject of
doc/crossings.rst and of the sign-off's crossing check); timing.

2. Settings and why
===================

The job files are ``tools/equiv/netlist.yaml`` and ``tools/equiv/rtl.yaml``;
``tools/equiv/run.tcl`` fills in the top, the libraries, the clocks (from
``design.json``), the constants, the thread count and the time budget. The settings
are given below by their meaning; their names in the job files are in those files.

======================  ========================  ================================================
setting                 value                     why
======================  ========================  ================================================
cell views              slow corner cells and     the views that synthesis maps to
                        SRAM (flow/config.tcl)
clocks                  ``clk``, ``pclk``         every clock of the block is listed
glitch and crossing     off                       the guard against pulses on clocks, clears and
guard                                             crossings cannot run with two clocks
constants               ``scan_en`` 0,            functional mode
                        ``test_mode`` 0
registers (netlist)     paired by name            the layout keeps every register of synthesis
                                                  under its own name (the scan swap replaces
                                                  each flip-flop in place), so the proof is
                                                  register by register
registers (rtl)         free                      synthesis may merge, copy or recode registers;
                                                  each power-up of the netlist must act as one
                                                  of the RTL
x of the reference      free (rtl)                the reference holds x constants (multiplexer
                                                  defaults, ``ref_findings.txt``); the netlist
                                                  must agree whatever value an x takes, which is
                                                  stricter than a don't-care and holds
word-level cells        allowed (rtl)             the reference holds Yosys's word-level cells
threads                 4
time budget             1800 s                    per check; a run out of time ends in exit 2,
                                                  which fails
======================  ========================  ================================================

Only the checker's exit 0 (equivalent) passes. Exit 1 (not equivalent), 2 (no answer) and
3 to 5 (refused, or could not run) fail the stage, as does a missing checkpoint, golden
netlist or tool. A real difference against the RTL can end in exit 2 after some minutes
(section 4); the netlist check, which pairs registers by name, then names the differing
cell at once.

3. How to run
=============

From the repository root, after the flow::

    make equiv                                        # build/ddm/base/final.odb once it exists, else 7_cts.odb
    make equiv CHECK_LAYOUT=build/ddm/7_cts.odb       # another checkpoint, e.g. an ECO round's database
    make equiv-cts                                    # 7_cts.odb, with a result file (doc/checks.rst)

The make targets call ``$(EQUIV)`` (``tools/tools.mk``) with the checkpoint and the
options that ``tools/README.rst`` lists: the golden netlist, the run's name, threads,
time budget, and a result file with its label. The checkpoint is a place-and-route
database (``.odb``), a DEF or a netlist (``.v``); the golden
netlist defaults to ``build/ddm/1_synth.v``, the frozen netlist that every ECO round is
proved against. The make targets (``mk/checks.mk``) name the checkpoints by absolute
path, so make requires them to exist but never starts a flow stage for them. The run
folder is ``build/equiv/NAME`` (NAME is the checkpoint's path below ``build/ddm``, for
example ``7_cts`` or ``base_final``), made anew on each run:

=====================  ==============================================================
``layout.v``           the checkpoint's netlist (``flow/write_netlist.tcl``)
``netlist/``           check 1: ``job.yaml``, ``in/`` (inputs), ``report.json``, the
                       checker's log and output
``rtl/``               check 2: the same, with ``in/ref.v`` and ``ref_findings.txt``
``result.txt``         both verdicts, what was compared, and the run times
=====================  ==============================================================

Each check runs in its own folder with its inputs one folder below, by real path:
the checker refuses inputs in its working folder and paths through a symbolic link.

4. Results
==========

The table gives the runs of the release run: ``make signoff`` on a clean checkout of
commit 7d02e77 (runs/records/signoff_release.rst, 2026-12-24), with the RTL as
synthesized; each run's ``result.txt`` is in ``build/equiv/NAME`` of that build. Times
are wall-clock seconds. The release run made no proof of ``base/final.odb`` (``make
equiv``), so that row gives none; the ECO round's proof ran with 6 threads, the others
with 4.

==================================  =========================  =========  =========  ============
checkpoint                          command                    netlist    rtl        whole stage
==================================  =========================  =========  =========  ============
``7_cts.odb``                       ``make equiv-cts``         pass, 0.8  pass, 5.9  7.4
                                    (``own_7_cts``)
``base/final.odb``                  ``make equiv``             not run    not run    not run
``eco/round1.odb``                  ``make eco`` (round 1,     pass, 0.8  pass, 5.1  6.8
                                    ``eco_round1``)
``7_cts`` netlist, one gate         ``make negative-equiv``    exit 1,    exit 2,    103.7
swapped                             (budget 120 s,             1.1        102.1
                                    ``own_negative``)
==================================  =========================  =========  =========  ============

The two layouts hold 8,119 registers (8,093 flip-flops and 26 clock gates) in the
netlist check, with 26,163 compare points on the golden side; the RTL reference holds
8,121 registers, two of which have no partner in the netlist. The netlist of the ECO
round's database leaves out 94,877 physical-only instances
(``build/equiv/eco_round1/write_netlist.log``).

The deliberately wrong netlist is the ``7_cts`` netlist with the first
``sg13g2_nand2_1`` of ``u_axis`` (``u_axis._0761_`` in the release run) made
``sg13g2_nor2_1`` (``tests/layout/netlist_bad.py``, :doc:`checks`, section 5). The
netlist check ended in exit 1 after 1.1 s, with the difference at
``u_axis.g_entry[2].u_cg.u_icg`` and the suspect cell ``u_axis._0761_``; the RTL check
ended in exit 2 (no answer) at its budget; the stage failed (``FAIL: 2 of 2 checks
did not end in exit 0``).

Earlier runs of 2026-12-23 (``make equiv`` on ``7_cts.odb`` and ``base/final.odb``)
came after an RTL change (an FFT clamp counted once across a stream stall, in
``ddm_nci.v``) that the layout did not yet hold. The netlist check still passed; the
RTL check ended in exit 2 after about 390 s (``result.txt`` notes the RTL file newer
than the golden netlist), with the diagnosis
``suspect: u_fft.sat$_DFF_PP0_ ... should be the golden's u_nci.fft_sat_now``, which is
that change; the stage failed. The same netlist against the RTL from which it was
synthesized was equivalent (exit 0 in 4.6 s).

5. Scan flush test
==================

The sign-off does not trace scan chains, and the proofs above hold scan off, so
``tests/scan/run.sh CHECKPOINT_OR_NETLIST`` (``make test-scan``) tests the scan shift
mode on the stitched netlist:

* ``tests/scan/scan_chains.py trace`` follows each chain in the netlist from
  ``scan_in[k]`` through the scan data pins (and any buffer or inverter) to
  ``scan_out[k]``, using the pin functions of the Liberty views. It fails on a flip-flop
  without scan, a fork, a loop, a flip-flop on no chain, a scan enable or clock gate test
  pin not driven from ``scan_en``, a chain that mixes ``clk`` and ``pclk`` flip-flops
  (each clock pin traced back through buffers and clock gates to its port), and any
  difference of length or end flip-flops from ``runs/scan_chains.txt``.
* ``tests/scan/tb_scan.v`` simulates the netlist in the simulator (``$(SIM)``, with its
  netlist option) in shift mode (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and
  ``pclk`` at 40 ns) from a random start state, with the kit's cell and SRAM models.
  Each chain gets 0011 repeated and a walking one (a single 1 among 40 zeros each
  side), different for every chain.
* ``scan_chains.py check`` measures each chain's length from the response: the one delay
  at which the output equals the input, from then to the end. It must equal the traced
  and the recorded length, with the pattern unchanged.

The table gives the runs of the release run (``make signoff`` on a clean checkout of
commit 7d02e77, runs/records/signoff_release.rst): ``make test-scan-base``,
``make test-scan-eco`` and ``make negative-scan``, whose results are
``build/own/base/scan.txt``, ``build/own/eco/scan.txt`` and
``build/own/negative/scan.txt``. The time is the ``total`` of the result's run times.
The release run did not test the ``7_cts`` netlist, the copy with two scan inputs
swapped or the copy with a flip-flop clocked by ``pclk``; those rows give no result.

=========================  ==========================================  ===============
netlist                    result                                      time (s)
=========================  ==========================================  ===============
``base/final.odb``         9 passed, 0 failed: chains 0, 1 and 4 to 6  3.2
                           of 973, 2 of 976, 3 of 970, 7 of 972
                           flip-flops on clk, 8 of 310 on pclk, as
                           recorded; 1,232 shift cycles
``eco/final.odb``          9 passed, 0 failed, the same lengths        2.9
copy with one scan input   trace: chain 3 ends after 485 flip-flops,   2.9
cut (chain 3)              485 on no chain; simulation: the pattern
                           does not come out of chain 3; 8 passed,
                           1 failed
``7_cts``                  not run in the release run                  --
copy with two scan inputs  not run in the release run                  --
swapped (chain 5)
copy with one chain 6      not run in the release run                  --
flip-flop clocked by pclk
=========================  ==========================================  ===============
