==========================================
Ledbury-DDM: equivalence of the layout
==========================================

The equivalence stage proves, with ``eqcheck``, that the netlist of a layout checkpoint
of ``ddm`` has the function of the synthesized netlist and of the RTL. It runs on the
clock tree checkpoint (``build/ddm/7_cts.odb``), on the routed base database
(``build/ddm/base/final.odb``) and on the database of every ECO round. The scan shift
mode, which these proofs hold off, is covered by the scan flush test (section 5).

.. contents::
   :local:

1. What is compared
===================

Each run makes two proofs on the netlist that laypnr writes from the checkpoint
(``read_db``, then ``write_verilog``; fillers, decoupling cells and antenna diodes, found
by their LEF class, are left out, since they carry no logic):

=========  ==========================================  ======================================
check      golden (design 1)                           what it covers
=========  ==========================================  ======================================
netlist    ``build/ddm/1_synth.v``, the synthesized    every change after synthesis: scan
           (frozen) netlist                            flip-flop swap, chain stitching, tie
                                                       cells, placement and hold repair,
                                                       clock tree, routing repair, ECO sizing
rtl        a reference written by ``gatesyn ref``      the whole implementation against the
           from the RTL files of ``design.json``       RTL, synthesis included
=========  ==========================================  ======================================

Both proofs are made in functional mode:

* ``scan_en`` and ``test_mode`` are held at 0 (``constants``). The scan data inputs are
  then unread, the clock gates follow their enables, and the reset synchronizers are not
  bypassed.
* The output ``scan_out`` is taken off both designs: the RTL reference is written with
  ``--remove-port scan_out``; in a copy of each netlist the port leaves the module header
  and its declaration becomes a wire. Synthesis ties ``scan_out`` low and the layout
  drives it from the chains, so the port differs by design.
* The six SRAM macros are boxes (the Liberty views give them no function) and are
  compared at their pins: every input pin of every macro must receive the same function
  in both designs.

Not covered: scan shift (section 5); glitches on clocks, clears and crossings, and the
crossings themselves (``control_rule: off``, below; the crossings are the subject of
doc/crossings.rst and of the sign-off's crossing check); timing.

2. Settings and why
===================

The job files are ``flow/eqcheck/netlist.yaml`` and ``flow/eqcheck/rtl.yaml``;
``flow/eqcheck/run.tcl`` fills in the top, the libraries, the clocks (from
``design.json``), the constants, the thread count and the time budget.

======================  ========================  ================================================
key                     value                     why
======================  ========================  ================================================
``liberty_files``       slow corner cells and     the views that synthesis maps to
                        SRAM (flow/config.tcl)
``clock``               ``clk``, ``pclk``         every clock of the block is listed
``control_rule``        ``off``                   the guard against pulses on clocks, clears and
                                                  crossings cannot run with two clocks
``constants``           ``scan_en: 0``,           functional mode
                        ``test_mode: 0``
``registers``           ``paired`` (netlist)      the layout keeps every register of synthesis
                                                  under its own name (the scan swap replaces
                                                  each flip-flop in place), so the proof is
                                                  register by register, mode strict
``mode``                ``replace`` (rtl)         synthesis may merge, copy or recode registers;
                                                  each power-up of the netlist must act as one
                                                  of the RTL
``golden_x``            ``free`` (rtl)            the reference holds x constants (multiplexer
                                                  defaults, ``ref_findings.txt``); the netlist
                                                  must agree whatever value an x takes, which is
                                                  stricter than ``dont_care`` and holds
``coarse_cells``        ``true`` (rtl)            the reference holds Yosys's word-level cells
``threads``             4
``budget_wall_s``       1800                      per check; a run out of time ends in exit 2,
                                                  which fails
======================  ========================  ================================================

Only eqcheck's exit 0 (equivalent) passes. Exit 1 (not equivalent), 2 (no answer) and
3 to 5 (refused, or could not run) fail the stage, as does a missing checkpoint, golden
netlist or tool. A real difference against the RTL can end in exit 2 after some minutes
(section 4); the netlist check, which pairs registers by name, then names the differing
cell at once.

3. How to run
=============

From the repository root, after the flow::

    make equiv                                        # build/ddm/base/final.odb once it exists, else 7_cts.odb
    make equiv CHECK_LAYOUT=build/ddm/7_cts.odb       # another checkpoint, e.g. an ECO round's database
    tclsh flow/eqcheck/run.tcl CHECKPOINT [--golden NETLIST] [--name NAME] [--threads N] [--budget S]

``CHECKPOINT`` is a laypnr database (``.odb``), a DEF or a netlist (``.v``); the golden
netlist defaults to ``build/ddm/1_synth.v``, the frozen netlist that every ECO round is
proved against. The make targets (``mk/checks.mk``) name the checkpoints by absolute
path, so make requires them to exist but never starts a flow stage for them. The run
folder is ``build/equiv/NAME`` (NAME is the checkpoint's path below ``build/ddm``, for
example ``7_cts`` or ``base_final``), made anew on each run:

=====================  ==============================================================
``layout.v``           the checkpoint's netlist (``flow/eqcheck/write_netlist.tcl``)
``netlist/``           check 1: ``job.yaml``, ``in/`` (inputs), ``report.json``,
                       ``eqcheck.log``, ``eqcheck.out``
``rtl/``               check 2: the same, with ``in/ref.v`` and ``ref_findings.txt``
``result.txt``         both verdicts, what was compared, and the run times
=====================  ==============================================================

Each check runs in its own folder with its inputs one folder below, by real path:
eqcheck refuses inputs in its working folder and paths through a symbolic link.

4. Results
==========

Runs of 2026-12-23, 4 threads. Times are wall-clock seconds.

==========================  =======================  =========  ==========  ============
checkpoint                  RTL                      netlist    rtl         whole stage
==========================  =======================  =========  ==========  ============
``7_cts.odb`` (22:54)       as synthesized           pass, 0.6  pass, 4.3   5.5
``base/final.odb`` (22:55)  as synthesized           pass, 1.0  pass, 5.3   7.0
``7_cts.odb`` (22:54)       changed after synthesis  pass, 1.0  exit 2,     400.7
                            (see below)                         398.9
``base/final.odb`` (22:55)  changed after synthesis  pass, 0.9  exit 2,     391.4
                                                                389.7
==========================  =======================  =========  ==========  ============

Both layouts hold 8,119 registers (8,093 flip-flops and 26 clock gates) in the netlist
check, with 26,163 compare points on the golden side; the RTL reference holds 8,121
registers, two of which have no partner in the netlist. The routed database's netlist leaves out
95,903 physical-only instances.

The last two runs came after an RTL change (an FFT clamp counted once across a stream stall,
in ``ddm_nci.v``) that the layout did not yet hold. The netlist check
still passed; the RTL check ended in exit 2 (``result.txt`` notes the RTL file newer
than the golden netlist), with the diagnosis
``suspect: u_fft.sat$_DFF_PP0_ ... should be the golden's u_nci.fft_sat_now``, which is
that change; the stage failed. The same netlist against the RTL from which it was
synthesized is equivalent (exit 0 in 4.6 s). The flow has to run again on the changed
RTL before the stage can pass.

A deliberately wrong netlist: a copy of the ``7_cts`` netlist with one gate swapped
(instance ``_1772_``, ``sg13g2_nand2_1`` made ``sg13g2_nor2_1``). The netlist check ended
in exit 1 after 0.8 s, with the difference at ``u_axis.wr_ptr[0]`` and the suspect cell
``_1772_``; the RTL check ended in exit 2 after 377.5 s with the same suspect; the stage
exited 1.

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
* ``tests/scan/tb_scan.v`` simulates the netlist in Verilator in shift mode
  (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` and ``pclk`` at 40 ns) from a random start
  state, with cell models generated from the slow Liberty by Yosys's ``read_liberty``,
  the clock gate model of ``tests/unit/models`` and the kit's SRAM model. Each chain gets
  0011 repeated and a walking one (a single 1 among 40 zeros each side), different for
  every chain.
* ``scan_chains.py check`` measures each chain's length from the response: the one delay
  at which the output equals the input, from then to the end. It must equal the traced
  and the recorded length, with the pattern unchanged.

=========================  ==========================================  ===============
netlist                    result                                      time (s)
=========================  ==========================================  ===============
``7_cts``                  9 passed, 0 failed: chains 0 to 6 of 973,   35.7 and 50.3
                           7 of 972 flip-flops on clk, 8 of 310 on     (two runs; the
                           pclk, as recorded                           Verilator build
                                                                       34.3 and 48.5)
``base/final.odb``         9 passed, 0 failed, the same lengths        41.4
copy with one scan input   trace: chain 3 ends after 500 flip-flops,   37.6
cut (chain 3)              473 on no chain; simulation: the pattern
                           does not come out of chain 3; 8 passed,
                           1 failed
copy with two scan inputs  trace and simulation: chain 5 holds 573,    38.3
swapped (chain 5)          not 973; 400 on no chain (a detached
                           loop); 8 passed, 1 failed
copy with one chain 6      trace: chain 6 mixes clocks, 972 on clk     1.2 (trace)
flip-flop clocked by pclk  and 1 on pclk
=========================  ==========================================  ===============
