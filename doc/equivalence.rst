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

* ``scan_en`` and ``test_mode`` are held at 0. The scan data inputs are
  then unread, the clock gates follow their enables, and the reset synchronizers are not
  bypassed.
* The output ``scan_out`` is taken off both designs: the RTL reference is written
  without the port; in a copy of each netlist the port leaves the module header and its
  declaration becomes a wire. Synthesis ties ``scan_out`` low and the layout
  drives it from the chains, so the port differs by design.
* The six SRAM macros are boxes (the Liberty views give them no function) and are
  compared at their pins: every input pin of every macro must receive the same function
  in both designs.

* The spare registers (flip-flops named ``spare_*``, :doc:`checks`, section 4), which the
  synthesized netlist and the RTL lack, are left out of the netlist check once the
  netlist shows that functional mode reads none of them (section 2.1). The RTL check
  gets the whole netlist, spares included.

Not covered: scan shift (section 5); glitches on clocks, clears and crossings, and the
crossings themselves (the guard is off, section 2; the crossings are the subject of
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
                                                  register by register; the spare registers
                                                  are left out first (section 2.1), and a
                                                  pass also needs equal register counts and
                                                  no one-sided compare point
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

2.1 Spare registers
-------------------

The base layout holds a spare flip-flop (``sg13g2_sdfrbp_1``, ``spare_<g>_ff``) in each
spare group: its D on a tie-low cell, its clock on the clock tree, its RESET_B on its
domain's reset tree, its scan enable on ``scan_en``, its output on the next scan data
pin of its chain. The synthesized netlist has no such register, so the paired check
refuses the layout as it stands and ends without an answer (exit 2): the registers do
not pair one to one, since the next flip-flop's scan data pin rests on the spare, which
has no partner.

The stage accepts a register without a partner under two conditions only: its
instance name starts with ``spare_``, and the netlist shows that functional mode reads
nothing of it. ``tools/equiv/spares.py`` makes that proof on the layout netlist (with
``scan_out`` taken off), with the Liberty functions of the slow-corner views:

* the inputs held in functional mode (``scan_en`` and ``test_mode`` at 0) are carried
  through buffers, inverters, tie cells and every logic cell whose output they decide;
* from each output of each ``spare_*`` flip-flop, every path is followed through the
  logic cells whose output follows the value there (the held inputs applied). A path
  ends well at a pin that its cell does not read with the held inputs (the scan data
  pin of a flip-flop whose scan enable is held at 0, or an input of a gate that
  ``scan_en`` = 0 holds off), or at no load. It ends badly at a pin that the cell reads
  (a data input, a clock, clear or preset pin), at a latch or clock gate, at a cell
  without a function (an SRAM) or at an output port;
* if every path of every spare ends well, the netlist check gets a copy of the netlist
  without the spare flip-flops, each of their output nets driven by a constant 0 (which
  by the proof changes no value that functional mode reads). If one ends badly, the
  stage fails, names the first read (all in ``spares.txt``), and the netlist check gets
  the whole netlist, which it refuses as well.

Registers under any other name stay in the paired check. The checker passes a register
that has no partner and that nothing reads (in a trial with the spares kept and their
outputs left open it counted 8,119 and 8,164 registers and 45 one-sided compare points,
and ended in exit 0), so the stage also requires of a pass of the netlist check equal
register counts in both designs and no one-sided compare point; otherwise it fails
with "registers without a partner". The pass line counts the spare registers that were
left out, for example ``equivalent to 1_synth.v and the RTL; 45 spare registers
(spare_*) read by nothing in functional mode``. A spare gate (inverter, NAND, NOR,
AOI, OAI, multiplexer, buffer) has no state: with its output open it adds no compare
point, and once wired into the logic it is compared like any other cell.

Why not the checker's own setting. The checker can itself exempt registers that
nothing reads. It was tried on the ``7_cts`` netlist check (2026-12-24, the checker's
version in tools/README.rst) and cannot serve here:

* it needs free registers instead of paired ones, free unknowns in the reference, no
  three-state logic, the glitch and crossing guard off and a description of the resets
  (a clock, a map of the reset inputs and the number of reset cycles). With free
  registers the claim is made from the reset state, not register by register from any
  state, which is weaker than the paired check it would replace;
* with every register required to be cleared by the reset, it refused 8,087 of 8,164
  registers (``u_apb.acc_q$_DFF_PP0_`` the first), since most registers of the datapath
  have no reset by design. With registers that the golden leaves without reset allowed
  the same, 1,227 were still refused, among them registers that the checker's own list
  of the reset's effects, for the same job, shows as cleared (``u_apb.acc_q$_DFF_PP0_``),
  in all three kinds of proof from the reset state. The forms that take a reset through
  gates were refused at the spare flip-flops themselves, which have neither a clear
  that the reset asserts nor a two-input gate in front of their data pin.

So the stage keeps registers paired by name for everything but the spares and proves
the spares' isolation from the netlist itself.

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
``spares.txt``         the spare register proof: its result line, the held inputs, every
                       path end of every spare (a read marked READ); ``spares.log`` its
                       output
``netlist/``           check 1: the job file, ``in/`` (inputs: the golden, and the
                       layout netlist without the spare registers), the checker's
                       report, log and output
``rtl/``               check 2: the same, with ``in/ref.v``, the whole layout netlist
                       and ``ref_findings.txt``
``result.txt``         both verdicts, what was compared, and the run times
=====================  ==============================================================

Each check runs in its own folder with its inputs one folder below, by real path:
the checker refuses inputs in its working folder and paths through a symbolic link.

4. Results
==========

Release. The table gives the runs of the release run: ``make signoff`` on a clean checkout of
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
``u_axis.g_entry[2].u_cg.u_icg``, naming ``u_axis._0761_`` as the likely cause; the RTL
check ended in exit 2 (no answer) at its budget; the stage failed
(``FAIL: 2 of 2 checks did not end in exit 0``).

New base with spare cells. The runs below are of 2026-12-24, on the databases of the
new base (the flow of commit a72980f: 45 spare groups, :doc:`checks`, section 4), with
the stage of commit 24fd58e; each ``result.txt`` is in ``build/equiv/NAME`` of that
build, each result line in ``build/own/...``. Times are wall-clock seconds, 4 threads,
budget 120 s per check for the wrong netlists.

=====================================  ================================  ============  ============  =========  =====
checkpoint                             command (run name)                spare proof   netlist       rtl        stage
=====================================  ================================  ============  ============  =========  =====
``7_cts.odb``                          ``make equiv-cts``                45 read by    pass, 0.6     pass, 4.3  10.1
                                       (``own_7_cts``)                   nothing, 4.6
``base/final.odb``                     ``make equiv``                    45, 4.8       pass, 0.6     pass, 4.3  10.3
                                       (``base_final``)
``7_cts`` netlist, input A of          ``make negative-equiv-spare``     a read:       exit 2,       exit 2,    147.3
``u_axis._0761_`` on ``spare_0_ff``'s  (``own_negative_spare``)          fail          36.7          108.7
output Q
``7_cts`` netlist, input A of          ``make``                          45, pass      exit 1,       exit 2,    110.2
``u_axis._0761_`` on the output        ``negative-equiv-spare-gate``                   1.0           104.1
of ``spare_0_nand0``                   (``own_negative_spare_gate``)
``7_cts`` netlist and a copy of        ``make negative-equiv-unpaired``  45, pass      exit 0,       exit 0,    10.6
``spare_0_ff`` named                   (``own_negative_unpaired``)                     refused, 0.6  4.2
``extra_0_ff``, outputs open
``7_cts`` netlist, one gate swapped    ``make negative-equiv``           45, pass      exit 1,       exit 2,    107.3
                                       (``own_negative``)                              0.8           101.4
=====================================  ================================  ============  ============  =========  =====

In both layouts the netlist check paired 8,119 registers on each side (no one-sided
compare point) once the 45 spare flip-flops were left out; the RTL check, which takes
registers free, ran on the whole netlist (8,164 registers against the reference's
8,121). Each spare flip-flop's output reached one scan data pin (``spares.txt``: 45
pins that functional mode does not read; their inverted outputs open). The result
line::

    PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL; 45 spare registers
    (spare_*) read by nothing in functional mode (netlist exit 0 in 0.6 s, rtl exit 0 in
    4.3 s, total 10.1 s)

The wrong netlists (``tests/layout/netlist_bad.py``, made from the ``7_cts`` netlist):

* a spare flip-flop read by a functional gate: the proof found ``spare_0_ff`` read at
  the enable inputs (``GATE``) of the clock gates ``u_axis.g_entry[0..2].u_cg.u_icg``
  through ``u_axis._0761_``, so the netlist check got every register and ended in
  exit 2, its registers not pairing one to one; the stage failed with ``spare
  registers read in functional mode (3 reads ...): spare_0_ff is read in functional
  mode: u_axis.g_entry[2].u_cg.u_icg/GATE (sg13g2_slgcp_1): a latch or clock gate``;
* a spare gate wired into a functional net: the proof passed (no spare register is
  read), the netlist check ended in exit 1 at ``u_axis.g_entry[2].u_cg.u_icg``, naming
  ``u_axis._0761_`` as the likely cause;
* a register that nothing reads, not named ``spare_*``: the proof left the 45 spares
  out and not ``extra_0_ff``; the checker ended in exit 0 with 8,119 and 8,120
  registers and one one-sided compare point, and the stage refused it: ``netlist exit
  0 in 0.6 s but refused: registers without a partner: 8119 in the golden, 8120 in the
  netlist, one-sided compare points 0 and 1``.

Earlier runs of 2026-12-23 (``make equiv`` on ``7_cts.odb`` and ``base/final.odb``) came
after an RTL change (an FFT clamp counted once across a stream stall, in ``ddm_nci.v``)
that the layout did not yet hold. The netlist check still passed; the RTL check ended in
exit 2 after about 390 s (``result.txt`` notes the RTL file newer than the golden
netlist); its diagnosis paired ``u_fft.sat$_DFF_PP0_`` of the netlist with
``u_nci.fft_sat_now`` of the reference, which is that change; the stage failed. The same
netlist against the RTL from which it was synthesized was equivalent (exit 0 in 4.6 s).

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
* The spare flip-flops (``spare_*``) are flip-flops like any other here: each must be on
  a chain of its own clock, and the trace prints how many are on which chain.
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

New base with spare cells (2026-12-24, the databases of the flow of commit a72980f, the
test of commit 24fd58e, ``make test-scan-base`` and ``make negative-scan``,
``build/own/base/scan.txt`` and ``build/own/negative/scan.txt``): ``PASS scan base: 9
of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles,
0 trace errors`` in 2.6 s; chains 0 and 4 of 979 flip-flops, 1 to 3 and 5 to 7 of 978 on
clk, 8 of 312 on pclk, as ``runs/scan_chains.txt`` records them; the spares on chains 0
(2), 1 (10), 2 (6), 4 (9), 5 (6), 7 (10) and 8 (2). The copy with chain 3 cut failed as
before: ``8 of 9 chains flushed, 7649 flip-flops on chains (45 of them spare_*) ...;
chains failing the flush: 3``.

6. Stepping m1: the pairing list and the design file
====================================================

Stepping m1 (:doc:`plan`, section 13) is made in the metal layers alone: a spare
``pclk`` flip-flop becomes the register ``u_apb.ie_binsat`` of the m1 reference netlist
(``build/ddm_m1/1_synth.v``). A metal-only change cannot rename it, so the paired check
would find ``spare_44_ff`` and ``u_apb.ie_binsat$_DFFE_PP0P_`` each without a partner,
and the spare proof of section 1 would count the reads of the spare's output and fail
(:doc:`design_review`, DR-17). Two options of ``tools/equiv/run.tcl`` serve the m1
revisions:

* ``--pairing FILE``: the change's ``m1_pairing.txt``, one line
  ``SPARE_FF_INSTANCE REGISTER`` for each spare flip-flop that it made a functional
  register (``#`` comment lines). ``tools/equiv/spares.py --pair SPARE=REGISTER --golden
  GOLDEN.v`` exempts the listed spares, and only those, from the unread rule. Each must
  be a spare flip-flop of the layout netlist, and REGISTER must name exactly one
  flip-flop of the golden netlist (its instance name, or that name followed by the
  synthesis suffix ``$...``) that the layout netlist lacks; otherwise the list is
  refused and the netlist check gets every register, as with a read spare. In the copy
  for the netlist check the listed spare keeps its cell and every connection and takes
  the golden register's instance name, so the paired check pairs the two by name and
  proves their next-state functions and every output equal. Every other spare must still
  be read by nothing and is left out as in section 1. The pass line counts both:
  ``44 spare registers unread, 1 paired by list (spare_44_ff =
  u_apb.ie_binsat$_DFFE_PP0P_; m1_pairing.txt)``.
* ``--design FILE``: the design file whose RTL files and defines make the RTL reference
  (``design.json`` by default). Synthesis writes the reference with no define given on
  its command line, so the stage writes the defines (``DDM_M1`` for ``design_m1.json``)
  as a first source file, ``rtl/defines.v`` in the run folder, which synthesis reads
  before the RTL files. Verilog defines hold across the files of one run. The result
  names the design file and its defines.

The RTL check needs no pairing: its registers are free (a proof from the reset
state), and it gets the whole layout netlist as before. ``make check-equiv-m1-REV`` (or
``equiv-m1-REV``) runs both proofs on ``build/ddm/REV_m1/final.odb`` against
``build/ddm_m1/1_synth.v`` and the RTL of ``design_m1.json``, with
``build/ddm/REV_m1/m1_pairing.txt``
(:doc:`checks`, section 10). Runs of 2026-12-24 on the three m1 layouts
(``build/own/REV/equiv-m1.txt``):

========  ======================================  ==========  ==========  ==========  =======
revision  spares                                  netlist     rtl         registers   total s
========  ======================================  ==========  ==========  ==========  =======
base_m1   44 unread, spare_44_ff paired with      exit 0,     exit 0,     8,120 and   17.5
          u_apb.ie_binsat$_DFFE_PP0P_             1.2 s       5.7 s       8,120
eco_m1    the same                                exit 0,     exit 0,     the same    15.3
                                                  1.3 s       7.1 s
fast_m1   the same                                exit 0,     exit 0,     the same    15.0
                                                  1.3 s       6.0 s
========  ======================================  ==========  ==========  ==========  =======

Before the m1 layouts existed, the options were tried on a netlist copy of the routed
base with the change mapped by hand onto ``spare_43_ff`` and ``spare_43_mux`` and a few
library cells (not committed): equivalent to both references, with 44 spares unread and
one paired; the same copy against the first stepping's netlist and RTL failed at
``prdata[0]``.

Negative tests (``mk/checks.mk``), each through ``tests/layout/negative.sh`` with a
budget of 120 s per proof:

* ``make negative-equiv-m1-unlisted``: a copy of the base_m1 netlist in which
  ``spare_0_ff``, which the list does not name, is read by a gate of the stream unit
  (``tests/layout/netlist_bad.py --spare-ff``), with base_m1's list. It printed ``FAIL
  equiv-m1-unlisted negative: bad.v: spare registers read in functional mode (3 reads;
  READ lines in the report): spare_0_ff is read in functional mode:
  u_axis.g_entry[2].u_cg.u_icg/GATE (sg13g2_slgcp_1): a latch or clock gate; 2 of 2
  checks not passed (netlist exit 2 in 55.6 s, rtl exit 2 in 111.8 s, total 170.6 s)``
  (``build/own/negative/equiv-m1-unlisted.txt``). The spare proof finds the read; the
  checker's two proofs end at their budget with no answer (exit 2), which is no pass.
* ``make negative-equiv-m1-golden``: the base_m1 layout against the first stepping's
  reference netlist and RTL (``build/ddm/1_synth.v``, ``design.json``), with base_m1's
  list. It printed ``FAIL equiv-m1-golden negative: layout.v: pairing list refused (1
  problems): the golden netlist holds 0 flip-flops named u_apb.ie_binsat, not one; 2 of
  2 checks not passed (netlist exit 1 in 42.6 s, rtl exit 1 in 4.0 s, total 49.8 s)``
  (``build/own/negative/equiv-m1-golden.txt``); both proofs found ``prdata[0]`` (the ID
  version bit) different.

