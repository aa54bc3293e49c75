# ---------------------------------------------------------------------------------
# tools/tools.mk: the commands of the four design tools
# ---------------------------------------------------------------------------------
# Synthesis, place and route, simulation and equivalence are named here alone; the
# rest of the build calls them through these variables (tools/README.rst).

# Synthesis: runs a Tcl script of its own commands with arguments.
SYNTH := gatesyn
# Place and route: runs an OpenROAD Tcl script and exits.
PNR := laypnr -exit
# Simulation: compiles and runs in four states (tools/sim.sh).
SIM := bash tools/sim.sh
# Equivalence: proves a layout's netlist equal to a reference (tools/equiv/run.tcl).
EQUIV := tclsh tools/equiv/run.tcl
# OpenROAD itself, for the pictures (it reads DEF).
OPENROAD := openroad -exit

export DDM_PNR := $(PNR)
export DDM_SYNTH := $(SYNTH)

# Versions, part of every stage's stamp: a new tool version redoes the stages.
TOOL_VERSIONS := "synthesis $(shell gatesyn --version 2>/dev/null | head -1)" "place-and-route $(shell laypnr -version 2>/dev/null | head -1)"
