# -----------------------------------------------------------------------------
# mk/eco.mk: timing ECO rounds of the eco and fast revisions
# -----------------------------------------------------------------------------

ECO := $(B)/eco
FAST := $(B)/fast
ECO_JOBS := 6
ECO_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ECO_SCRIPTS := flow/eco/eco.tcl flow/config.tcl flow/common.tcl tools/pnr.tcl constraints/ddm_func.sdc /opt/signoff/sdc.tcl $(VIEWS)
ECO_SIGNOFF_FILES := signoff/common.toml signoff/$(PRODUCT).limits.toml signoff/$(PRODUCT)_supply.toml constraints/ddm_func.sdc constraints/ddm_func_resets.sdc constraints/ddm_shift.sdc
# Folders of the derivative's and stepping lp's probes and round sign-offs carry their
# name: build/ddm64_eco_probe, build/signoff_lp_eco_round1 (ddm's keep build/eco_probe,
# build/signoff_eco_round1).
ECO_TAG := $(if $(STEPPING),$(STEPPING)_,$(if $(filter ddm,$(PRODUCT)),,$(PRODUCT)_))

# Each revision: its sign-off configuration, its probe folder, its rounds and their
# scripts. Round 1 starts from the routed base; round N from round N-1.
ECO_CONFIG_eco := $(if $(STEPPING),signoff/$(PRODUCT)_eco_$(STEPPING).toml,signoff/$(PRODUCT)_eco.toml)
ECO_PROBE_eco := build/$(ECO_TAG)eco_probe
ECO_ROUNDS_eco := 1
ECO_SCRIPT_eco_1 := flow/eco/round1.tcl

ECO_CONFIG_fast := signoff/ddm_fast.toml
ECO_PROBE_fast := build/fast_probe
ECO_ROUNDS_fast := 1 2
ECO_SCRIPT_fast_1 := flow/eco/fast_round1.tcl
ECO_SCRIPT_fast_2 := flow/eco/fast_round2.tcl

# Names that other make files use
ECO_CONFIG := $(ECO_CONFIG_eco)
ECO_PROBE := $(ECO_PROBE_eco)

.PHONY: eco fast eco-probe fast-probe eco-exposure fast-exposure

# Rules of a revision's probe: $(1) revision.
# The probe is sign-off's timing of the base layout at the revision's period. Its verdict
# does not stop the make, since failing paths are what it looks for; a run that leaves no
# report or no parasitics of a corner does.
define eco_probe_rules
$(1)-probe: $$(ECO_PROBE_$(1))/report.json

IN_$(1)_probe := $(B)/base/final.def $(B)/base/final.odb $$(ECO_CONFIG_$(1)) $(ECO_SIGNOFF_FILES)
$(STAMPS)/$(1)_probe: $(B)/base/final.def $(B)/base/final.odb

$$(ECO_PROBE_$(1))/report.json: $(STAMPS)/$(1)_probe
	@mkdir -p $(B)/$(1)/logs
	@echo "== $(1): probe of the base layout at the period of $$(ECO_CONFIG_$(1))"
	@rm -f $$@
	signoff run $$(ECO_CONFIG_$(1)) -D variant=base -j $(ECO_JOBS) --only slack,electrical --out $$(ECO_PROBE_$(1)) > $(B)/$(1)/logs/probe.log 2>&1; \
	status=$$$$?; tail -6 $(B)/$(1)/logs/probe.log; \
	if [ $$$$status -gt 1 ]; then echo "$(1): the probe could not run (exit $$$$status): see $(B)/$(1)/logs/probe.log"; exit 1; fi
	@for corner in $(ECO_CORNERS); do \
	  if [ ! -s $$(ECO_PROBE_$(1))/parasitics/$$$$corner.spef ]; then echo "$(1): the probe left no parasitics $$(ECO_PROBE_$(1))/parasitics/$$$$corner.spef"; exit 1; fi; \
	done
	@test -s $$@ || { echo "$(1): the probe left no report $$@"; exit 1; }
endef

# Rules of one round: $(1) revision, $(2) round, $(3) start database, $(4) folder of the
# start's parasitics, $(5) the step that writes them, $(6) the content stamp of that
# step's inputs, which stands for the parasitics (their files carry the date of the run)
define eco_round_rules
$(1)-round$(2): $(B)/$(1)/round$(2).signoff

IN_$(1)_round$(2) := $(3) $(6) $$(ECO_SCRIPT_$(1)_$(2)) $(ECO_SCRIPTS) $$(ECO_CONFIG_$(1))
$(STAMPS)/$(1)_round$(2): $(3) $(5)

$(B)/$(1)/round$(2).odb $(B)/$(1)/round$(2).def &: $(STAMPS)/$(1)_round$(2)
	@mkdir -p $(B)/$(1)/logs
	@echo "== $(1): round $(2)"
	@if ! DDM_ECO_REVISION=$(1) DDM_ECO_START=$(CURDIR)/$(3) DDM_ECO_PARASITICS=$(CURDIR)/$(4) $(PNR) $$(ECO_SCRIPT_$(1)_$(2)) > $(B)/$(1)/logs/round$(2).log 2>&1; then \
	  tail -30 $(B)/$(1)/logs/round$(2).log; echo "$(1): round $(2) failed: see $(B)/$(1)/logs/round$(2).log"; exit 1; fi
	@grep -E '^  (setup|added|rewired|hold on)' $(B)/$(1)/round$(2).txt

IN_$(1)_round$(2)_equiv := $(B)/$(1)/round$(2).odb $(B)/1_synth.v tools/equiv/run.tcl tools/equiv/netlist.yaml tools/equiv/rtl.yaml
$(STAMPS)/$(1)_round$(2)_equiv: $(B)/$(1)/round$(2).odb

$(B)/$(1)/round$(2).equiv: $(STAMPS)/$(1)_round$(2)_equiv
	@echo "== $(1): equivalence of round $(2)"
	@if ! $(EQUIV) $(B)/$(1)/round$(2).odb --golden $(B)/1_synth.v --name $(ECO_TAG)$(1)_round$(2) $(if $(filter ddm,$(LEVEL)),,--design $(DESIGN_JSON)) --threads $(ECO_JOBS) > $(B)/$(1)/logs/round$(2)_equiv.log 2>&1; then \
	  tail -25 $(B)/$(1)/logs/round$(2)_equiv.log; echo "$(1): round $(2) is not proved equivalent: see build/equiv/$(ECO_TAG)$(1)_round$(2)/result.txt"; exit 1; fi
	cp build/equiv/$(ECO_TAG)$(1)_round$(2)/result.txt $$@

IN_$(1)_round$(2)_signoff := $(B)/$(1)/round$(2).equiv $(B)/$(1)/round$(2).def $$(ECO_CONFIG_$(1)) $(ECO_SIGNOFF_FILES)
$(STAMPS)/$(1)_round$(2)_signoff: $(B)/$(1)/round$(2).equiv

# Sign-off reads the revision's final.def. When a later round has written it, this round's
# database stands there for the sign-off, so that the sign-off and the parasitics that the
# next round reads are this round's; the later round's files are put back afterwards.
$(B)/$(1)/round$(2).signoff: $(STAMPS)/$(1)_round$(2)_signoff
	@echo "== $(1): sign-off of round $(2): slack, electrical, frozen"
	@held=0; \
	if ! cmp -s $(B)/$(1)/round$(2).def $(B)/$(1)/final.def; then \
	  echo "$(1): a later round's final.odb and final.def held aside for round $(2)'s sign-off"; \
	  mv $(B)/$(1)/final.odb $(B)/$(1)/final.odb.held && mv $(B)/$(1)/final.def $(B)/$(1)/final.def.held && \
	  cp $(B)/$(1)/round$(2).odb $(B)/$(1)/final.odb && cp $(B)/$(1)/round$(2).def $(B)/$(1)/final.def || exit 1; \
	  held=1; \
	fi; \
	signoff run $$(ECO_CONFIG_$(1)) -j $(ECO_JOBS) --only slack,electrical,frozen --out build/signoff_$(ECO_TAG)$(1)_round$(2) > $(B)/$(1)/logs/round$(2)_signoff.log 2>&1; \
	status=$$$$?; \
	if [ $$$$held = 1 ]; then mv -f $(B)/$(1)/final.odb.held $(B)/$(1)/final.odb && mv -f $(B)/$(1)/final.def.held $(B)/$(1)/final.def || exit 1; fi; \
	if [ $$$$status != 0 ]; then \
	  tail -25 $(B)/$(1)/logs/round$(2)_signoff.log; echo "$(1): round $(2) fails sign-off: see $(B)/$(1)/logs/round$(2)_signoff.log"; exit 1; fi
	tail -8 $(B)/$(1)/logs/round$(2)_signoff.log > $$@
	@cat $$@
endef

# Rules of a revision: $(1) revision. The revision is its last round's database,
# streamed.
define eco_revision_rules
$(eval $(call eco_probe_rules,$(1)))
$(eval $(call eco_round_rules,$(1),1,$(B)/base/final.odb,$$(ECO_PROBE_$(1))/parasitics,$$(ECO_PROBE_$(1))/report.json,$(STAMPS)/$(1)_probe))
$(foreach round,$(wordlist 2,$(words $(ECO_ROUNDS_$(1))),$(ECO_ROUNDS_$(1))),$(eval $(call eco_round_rules,$(1),$(round),$(B)/$(1)/round$(word $(round),0 $(ECO_ROUNDS_$(1))).odb,build/signoff_$(ECO_TAG)$(1)_round$(word $(round),0 $(ECO_ROUNDS_$(1)))/parasitics,$(B)/$(1)/round$(word $(round),0 $(ECO_ROUNDS_$(1))).signoff,$(STAMPS)/$(1)_round$(word $(round),0 $(ECO_ROUNDS_$(1)))_signoff)))

$(B)/$(1)/final.odb $(B)/$(1)/final.def: $(B)/$(1)/round$(lastword $(ECO_ROUNDS_$(1))).signoff

IN_$(1)_stream := $(B)/$(1)/round$(lastword $(ECO_ROUNDS_$(1))).signoff $(B)/$(1)/final.odb flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)
$(STAMPS)/$(1)_stream: $(B)/$(1)/round$(lastword $(ECO_ROUNDS_$(1))).signoff

$(B)/$(1)/final.gds: $(STAMPS)/$(1)_stream
	@echo "== $(1): stream"
	@if ! DDM_VARIANT=$(1) $(PNR) flow/stream.tcl > $(B)/$(1)/logs/stream.log 2>&1; then \
	  tail -20 $(B)/$(1)/logs/stream.log; echo "$(1): stream failed: see $(B)/$(1)/logs/stream.log"; exit 1; fi
	@test $(B)/$(1)/final.gds -nt $(B)/$(1)/final.odb || { echo "$(1): $(B)/$(1)/final.gds is older than final.odb"; exit 1; }
endef

# The derivative and stepping lp have the eco revision alone.
$(eval $(call eco_revision_rules,eco))
$(if $(filter ddm,$(LEVEL)),$(eval $(call eco_revision_rules,fast)))

eco: $(ECO)/final.gds $(RUNS)/eco_exposure.txt
fast: $(FAST)/final.gds $(RUNS)/fast_exposure.txt

# ECO exposure (DR-8) and the worst hold paths of the base layout, timed with the eco
# probe's parasitics, which sign-off extracted from that layout.
eco-exposure: $(RUNS)/eco_exposure.txt

$(RUNS)/eco_exposure.txt: $(ECO_PROBE)/report.json $(B)/base/final.odb flow/report_place.tcl $(PNR_COMMON)
	$(call run_stage,eco_exposure,DDM_CHECKPOINT=base/final DDM_SPEF_DIR=$(CURDIR)/$(ECO_PROBE)/parasitics DDM_REPORT=$@ $(PNR) flow/report_place.tcl)
	@sed -n '/^ECO exposure/,/share/p' $@

# The same at the fast revision's period, with the fast probe's parasitics
fast-exposure: $(RUNS)/fast_exposure.txt

$(RUNS)/fast_exposure.txt: $(ECO_PROBE_fast)/report.json $(B)/base/final.odb flow/report_place.tcl $(ECO_CONFIG_fast) $(PNR_COMMON)
	$(call run_stage,fast_exposure,DDM_CHECKPOINT=base/final DDM_SPEF_DIR=$(CURDIR)/$(ECO_PROBE_fast)/parasitics \
	  DDM_EXPOSURE_PERIOD=$$(sed -n 's/^clk_period *= *"\([0-9.]*\)"/\1/p' $(ECO_CONFIG_fast)) DDM_REPORT=$@ $(PNR) flow/report_place.tcl)
	@sed -n '/^ECO exposure/,/share/p' $@
