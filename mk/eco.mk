# -----------------------------------------------------------------------------
# mk/eco.mk: timing ECO rounds of the eco revision
# -----------------------------------------------------------------------------

ECO := $(B)/eco
ECO_ROUNDS := 1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_JOBS := 6
ECO_PROBE := build/eco_probe
ECO_CONFIG := signoff/ddm_eco.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -j $(ECO_JOBS)
ECO_SCRIPTS := flow/eco/eco.tcl flow/config.tcl flow/common.tcl tools/pnr.tcl constraints/ddm_func.sdc /opt/signoff/sdc.tcl $(VIEWS)
ECO_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: eco-probe eco-exposure eco $(addprefix eco-round,$(ECO_ROUNDS))

# Probe: sign-off's timing of the base layout at the ECO period. Its verdict does not
# stop the make, since failing paths are what it looks for; a run that leaves no
# report or no parasitics of a corner does.
eco-probe: $(ECO_PROBE)/report.json

$(ECO_PROBE)/report.json: $(B)/base/final.def $(B)/base/final.odb $(ECO_CONFIG) signoff/common.toml signoff/ddm.limits.toml constraints/ddm_func.sdc constraints/ddm_shift.sdc
	@mkdir -p $(ECO)/logs
	@echo "== eco: probe of the base layout at the eco period"
	@rm -f $@
	signoff run $(ECO_CONFIG) -D variant=base -j $(ECO_JOBS) --only slack,electrical --out $(ECO_PROBE) > $(ECO)/logs/probe.log 2>&1; \
	status=$$?; tail -6 $(ECO)/logs/probe.log; \
	if [ $$status -gt 1 ]; then echo "eco: the probe could not run (exit $$status): see $(ECO)/logs/probe.log"; exit 1; fi
	@for corner in $(ECO_CORNERS); do \
	  if [ ! -s $(ECO_PROBE)/parasitics/$$corner.spef ]; then echo "eco: the probe left no parasitics $(ECO_PROBE)/parasitics/$$corner.spef"; exit 1; fi; \
	done
	@test -s $@ || { echo "eco: the probe left no report $@"; exit 1; }

# ECO exposure (DR-8) and the worst hold paths of the base layout, timed with the
# probe's parasitics, which sign-off extracted from that layout.
eco-exposure: $(RUNS)/eco_exposure.txt

$(RUNS)/eco_exposure.txt: $(ECO_PROBE)/report.json $(B)/base/final.odb flow/report_place.tcl $(PNR_COMMON)
	$(call run_stage,eco_exposure,DDM_CHECKPOINT=base/final DDM_SPEF_DIR=$(CURDIR)/$(ECO_PROBE)/parasitics DDM_REPORT=$@ $(PNR) flow/report_place.tcl)
	@sed -n '/^ECO exposure/,/share/p' $@

# Rules of one round: $(1) round, $(2) start database, $(3) folder of the start's
# parasitics, $(4) the file that stands for those parasitics
define eco_round_rules
eco-round$(1): $(ECO)/round$(1).signoff

$(ECO)/round$(1).odb $(ECO)/round$(1).def &: $(2) $(4) flow/eco/round$(1).tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO)/logs
	@echo "== eco: round $(1)"
	@rm -f $(ECO)/round$(1).equiv $(ECO)/round$(1).signoff
	@if ! DDM_ECO_START=$(CURDIR)/$(2) DDM_ECO_PARASITICS=$(CURDIR)/$(3) $(PNR) flow/eco/round$(1).tcl > $(ECO)/logs/round$(1).log 2>&1; then \
	  tail -30 $(ECO)/logs/round$(1).log; echo "eco: round $(1) failed: see $(ECO)/logs/round$(1).log"; exit 1; fi
	@grep -E '^  (setup|added)' $(ECO)/round$(1).txt

$(ECO)/round$(1).equiv: $(ECO)/round$(1).odb $(B)/1_synth.v
	@echo "== eco: equivalence of round $(1)"
	@if ! $(EQUIV) $(ECO)/round$(1).odb --golden $(B)/1_synth.v --name eco_round$(1) --threads $(ECO_JOBS) > $(ECO)/logs/round$(1)_equiv.log 2>&1; then \
	  tail -25 $(ECO)/logs/round$(1)_equiv.log; echo "eco: round $(1) is not proved equivalent: see build/equiv/eco_round$(1)/result.txt"; exit 1; fi
	cp build/equiv/eco_round$(1)/result.txt $$@

$(ECO)/round$(1).signoff: $(ECO)/round$(1).equiv $(ECO_CONFIG) signoff/common.toml signoff/ddm.limits.toml
	@echo "== eco: sign-off of round $(1): slack, electrical, frozen"
	@if ! $(ECO_SIGNOFF) --only slack,electrical,frozen --out build/signoff_eco_round$(1) > $(ECO)/logs/round$(1)_signoff.log 2>&1; then \
	  tail -25 $(ECO)/logs/round$(1)_signoff.log; echo "eco: round $(1) fails sign-off: see $(ECO)/logs/round$(1)_signoff.log"; exit 1; fi
	tail -8 $(ECO)/logs/round$(1)_signoff.log > $$@
	@cat $$@
endef

# Round 1 from the base, round N from round N-1 with round N-1's parasitics
$(eval $(call eco_round_rules,1,$(B)/base/final.odb,$(ECO_PROBE)/parasitics,$(ECO_PROBE)/report.json))
$(foreach round,$(wordlist 2,$(words $(ECO_ROUNDS)),$(ECO_ROUNDS)),$(eval $(call eco_round_rules,$(round),$(ECO)/round$(word $(round),0 $(ECO_ROUNDS)).odb,build/signoff_eco_round$(word $(round),0 $(ECO_ROUNDS))/parasitics,$(ECO)/round$(word $(round),0 $(ECO_ROUNDS)).signoff)))

# The revision: the last round's database, streamed
eco: $(ECO)/final.gds $(RUNS)/eco_exposure.txt

$(ECO)/final.odb $(ECO)/final.def: $(ECO)/round$(ECO_LAST).signoff

$(ECO)/final.gds: $(ECO)/round$(ECO_LAST).signoff flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)
	@echo "== eco: stream"
	@if ! DDM_VARIANT=eco $(PNR) flow/stream.tcl > $(ECO)/logs/stream.log 2>&1; then \
	  tail -20 $(ECO)/logs/stream.log; echo "eco: stream failed: see $(ECO)/logs/stream.log"; exit 1; fi
	@test $(ECO)/final.gds -nt $(ECO)/final.odb || { echo "eco: $(ECO)/final.gds is older than final.odb"; exit 1; }
