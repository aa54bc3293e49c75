# Checks on a layout of ddm, included by the Makefile:
#   make equiv       equivalence stage: the layout's netlist against build/ddm/1_synth.v
#                    and against the RTL, in functional mode (flow/eqcheck/run.tcl,
#                    doc/equivalence.rst); results in build/equiv/NAME/result.txt
#   make test-scan   scan flush test: the chains traced in the layout's netlist and
#                    shifted in simulation (tests/scan/run.sh); results in
#                    build/scan/NAME/result.txt
# Both take the newest layout: the routed base database build/ddm/base/final.odb once it
# exists, otherwise the clock tree stage's build/ddm/7_cts.odb. Another layout, such as
# an ECO round's database, is named on the command line:
#   make equiv CHECK_LAYOUT=build/ddm/eco/round1.odb
# CHECK_GOLDEN is the netlist of the first check (default: the frozen build/ddm/1_synth.v).
#
# The layout files are named by their absolute paths, which no rule of the flow matches:
# make only requires that they exist (a missing one stops make with "No rule to make
# target"), and these checks never start a flow stage. Run the flow first.

CHECK_LAYOUT ?= $(firstword $(wildcard $(CURDIR)/build/ddm/base/final.odb) $(CURDIR)/build/ddm/7_cts.odb)
CHECK_GOLDEN ?= $(CURDIR)/build/ddm/1_synth.v
CHECK_LAYOUT_FILE := $(abspath $(CHECK_LAYOUT))
CHECK_GOLDEN_FILE := $(abspath $(CHECK_GOLDEN))
CHECK_SCAN_RECORD := $(CURDIR)/runs/scan_chains.txt

.PHONY: equiv

equiv: $(CHECK_LAYOUT_FILE) $(CHECK_GOLDEN_FILE)
	tclsh flow/eqcheck/run.tcl $(CHECK_LAYOUT_FILE) --golden $(CHECK_GOLDEN_FILE)

