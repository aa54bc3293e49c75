# -----------------------------------------------------------------------------
# mk/m1.mk: stepping m1, its reference netlist and the check of the first stepping's
# -----------------------------------------------------------------------------
# The RTL with the define DDM_M1 (design_m1.json) synthesizes to the m1 reference
# netlist, build/ddm_m1/1_synth.v, by the same script and settings as the first
# stepping's build/ddm/1_synth.v (doc/plan.rst, section 13).

M1B := build/ddm_m1
M1_STAMPS := $(M1B)/stamps
DESIGN_M1_JSON := design_m1.json

IN_synth_m1 := $(DESIGN_M1_JSON) $(RTL_FILES) tools/synth.tcl flow/unit_counts.tcl flow/design_files.tcl $(COMMON) constraints/ddm_func.sdc /opt/signoff/sdc.tcl

.PHONY: synth-m1

synth-m1: $(M1B)/1_synth.v

$(M1_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(IN_synth_m1) -- $(TOOLS)

$(M1B)/1_synth.v: $(M1_STAMPS)/synth
	@mkdir -p $(M1B)/logs $(M1B)/reports $(M1B)/times
	tclsh flow/design_files.tcl $(DESIGN_M1_JSON) files > $(M1B)/rtl_files.txt
	tclsh flow/design_files.tcl $(DESIGN_M1_JSON) defines > $(M1B)/defines.txt
	@echo "== synth m1"
	@start=$$(date +%s); \
	if ! DDM_BUILD=$(CURDIR)/$(M1B) DDM_REPORTS=$(CURDIR)/$(M1B)/reports $(SYNTH) tools/synth.tcl $(M1B)/rtl_files.txt $@ $(M1B)/defines.txt > $(M1B)/logs/synth.log 2>&1; then tail -30 $(M1B)/logs/synth.log; echo "synth m1 failed: see $(M1B)/logs/synth.log"; exit 1; fi; \
	echo "synth $$(( $$(date +%s) - start ))" > $(M1B)/times/synth
