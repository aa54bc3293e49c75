# -----------------------------------------------------------------------------
# mk/flow.mk: the flow's stages, checkpoints and reports
# -----------------------------------------------------------------------------
# Product: ddm, or its 64-lag derivative with PRODUCT=ddm64 (own build folder, reports
# under runs/ddm64 and design file design_ddm64.json)
PRODUCT := ddm
# Stepping lp of ddm (STEPPING=lp): a new base from design_lp.json, in build/ddm_lp with
# reports under runs/lp and the settings that flow/config.tcl gives that stepping alone
STEPPING :=
LEVEL := $(PRODUCT)$(if $(STEPPING),_$(STEPPING))
B := build/$(LEVEL)
RUNS := $(if $(STEPPING),runs/$(STEPPING),$(if $(filter ddm,$(PRODUCT)),runs,runs/$(PRODUCT)))
STAMPS := $(B)/stamps
LOGS := $(B)/logs
THREADS := 4
VARIANT := base
FINAL := $(B)/$(VARIANT)

export DDM_PRODUCT := $(PRODUCT)
export DDM_STEPPING := $(STEPPING)
export DDM_BUILD := $(CURDIR)/$(B)
export DDM_REPORTS := $(CURDIR)/$(RUNS)
export DDM_VARIANT := $(VARIANT)
export DDM_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen

STAMP := tclsh flow/stamp.tcl

DESIGN_JSON := $(if $(STEPPING),design_$(STEPPING).json,$(if $(filter ddm,$(PRODUCT)),design.json,design_$(PRODUCT).json))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell tclsh flow/design_files.tcl $(DESIGN_JSON) files))
TOOLS := $(TOOL_VERSIONS) "threads $(THREADS)"
# Kit views of flow/config.tcl, inputs of every stage
VIEWS := $(shell echo 'source flow/config.tcl; puts [concat $$ddm_tech_lef $$ddm_cell_lef $$ddm_sram_lef $$ddm_lib_slow $$ddm_lib_fast $$ddm_set_rc]' | tclsh)
# Views of routing, streaming and the routed reports
ROUTE_VIEWS := $(shell echo 'source flow/config.tcl; puts [concat $$ddm_lib_typ $$ddm_rcx_rules $$ddm_gds $$ddm_lyt]' | tclsh)
COMMON := flow/config.tcl flow/stamp.tcl $(VIEWS)
PNR_COMMON := $(COMMON) flow/common.tcl tools/pnr.tcl constraints/ddm_func.sdc /opt/signoff/sdc.tcl

STAGES := synth floorplan scan_swap pdn spares scan_stitch place cts repair groute route stream

# Inputs of each stage
IN_synth := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/unit_counts.tcl flow/design_files.tcl $(COMMON) constraints/ddm_func.sdc /opt/signoff/sdc.tcl
IN_floorplan := $(B)/1_synth.v flow/floorplan.tcl $(PNR_COMMON)
IN_scan_swap := $(B)/2_floorplan.odb flow/scan_swap.tcl $(PNR_COMMON)
IN_pdn := $(B)/3_scan_swap.odb flow/pdn.tcl $(PNR_COMMON)
IN_spares := $(B)/4_pdn.odb flow/spares.tcl flow/trees.tcl $(PNR_COMMON)
IN_scan_stitch := $(B)/4_1_spares.odb flow/scan_stitch.tcl $(PNR_COMMON)
IN_place := $(B)/5_scan_stitch.odb flow/place.tcl flow/trees.tcl flow/ties.tcl $(PNR_COMMON)
IN_cts := $(B)/6_place.odb flow/cts.tcl $(PNR_COMMON)
IN_repair := $(B)/7_cts.odb flow/repair.tcl $(PNR_COMMON)
IN_groute := $(B)/8_repair.odb flow/global_route.tcl $(PNR_COMMON) $(ROUTE_VIEWS)
IN_route := $(B)/9_groute.odb $(B)/9_groute.guide flow/route.tcl $(PNR_COMMON) $(ROUTE_VIEWS)
IN_stream := $(FINAL)/final.odb flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)
IN_report_place := $(B)/6_place.odb flow/report_place.tcl $(PNR_COMMON)
IN_report_clocks := $(B)/7_cts.odb flow/clock_report.tcl $(PNR_COMMON)
IN_report_route := $(B)/7_cts.odb flow/report_route.tcl $(PNR_COMMON)
IN_picture := $(B)/6_place.def flow/picture.tcl $(COMMON)
IN_report_final := $(FINAL)/final.odb flow/report_place.tcl $(PNR_COMMON) $(ROUTE_VIEWS)
IN_report_layout := $(B)/2_floorplan.odb $(FINAL)/final.odb flow/report_layout.tcl $(PNR_COMMON)
IN_clocks_slow := $(FINAL)/final.odb flow/clock_report.tcl $(PNR_COMMON) $(ROUTE_VIEWS)
IN_clocks_typ := $(IN_clocks_slow)
IN_clocks_fast := $(IN_clocks_slow)
IN_layout_picture := $(FINAL)/final.def flow/picture.tcl $(COMMON)
IN_power_sources := $(FINAL)/final.odb flow/power_sources.tcl $(COMMON) flow/common.tcl tools/pnr.tcl

# Cell lists of the checkpoints
CELL_STAGES := floorplan spares scan_stitch place cts repair groute route
CP_floorplan := 2_floorplan
CP_spares := 4_1_spares
CP_scan_stitch := 5_scan_stitch
CP_place := 6_place
CP_cts := 7_cts
CP_repair := 8_repair
CP_groute := 9_groute
CP_route := $(VARIANT)/final
CELL_LISTS := $(foreach stage,$(CELL_STAGES),$(B)/reports/cells_$(stage).txt)
$(foreach stage,$(CELL_STAGES),$(eval IN_cells_$(stage) := $(B)/$(CP_$(stage)).odb flow/cell_list.tcl $(COMMON) flow/common.tcl tools/pnr.tcl))

CLOCK_REPORTS := $(foreach corner,slow typ fast,$(B)/reports/final_clocks_$(corner).txt)
ROUTED_REPORTS := $(RUNS)/10_route_timing.txt $(RUNS)/10_route_clocks.txt $(RUNS)/layout.txt $(RUNS)/layout.png $(RUNS)/cell_growth.txt

.PHONY: flow reports $(STAGES) clean-flow FORCE $(addprefix redo-,$(STAGES)) power-sources

flow: $(FINAL)/final.gds reports

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan_swap: $(B)/3_scan_swap.odb
pdn: $(B)/4_pdn.odb
spares: $(B)/4_1_spares.odb
scan_stitch: $(B)/5_scan_stitch.odb
place: $(B)/6_place.odb
cts: $(B)/7_cts.odb
repair: $(B)/8_repair.odb
groute: $(B)/9_groute.odb
route: $(FINAL)/final.odb
stream: $(FINAL)/final.gds
reports: $(RUNS)/6_place_timing.txt $(RUNS)/7_cts_clocks.txt $(RUNS)/7_cts_route_trial.txt $(RUNS)/placement.png $(ROUTED_REPORTS) $(RUNS)/flow_times.txt

# Stamp of a stage, rewritten only when its inputs' content changes
$(STAMPS)/%: FORCE
	@$(STAMP) $@ $(IN_$*) -- $(TOOLS)

# Stage run with its log and run time: $(1) stage, $(2) command
define run_stage
	@mkdir -p $(LOGS) $(RUNS) $(B)/times
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; echo "$(1) failed: see $(LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(B)/times/$(1)
endef

# The derivative's design file names its defines (DDM_LAGS64, DDM_M1) and lp's DDM_LP;
# ddm's has none.
SYNTH_DEFINES := $(if $(and $(filter ddm,$(PRODUCT)),$(if $(STEPPING),,1)),,$(B)/defines.txt)

$(B)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(B)
	tclsh flow/design_files.tcl $(DESIGN_JSON) files > $(B)/rtl_files.txt
	$(if $(SYNTH_DEFINES),tclsh flow/design_files.tcl $(DESIGN_JSON) defines > $(SYNTH_DEFINES))
	$(call run_stage,synth,$(SYNTH) tools/synth.tcl $(B)/rtl_files.txt $@ $(SYNTH_DEFINES))

$(B)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,DDM_NETLIST=$(B)/1_synth.v $(PNR) flow/floorplan.tcl)

$(B)/3_scan_swap.odb: $(STAMPS)/scan_swap
	$(call run_stage,scan_swap,$(PNR) flow/scan_swap.tcl)

$(B)/4_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl)

$(B)/4_1_spares.odb: $(STAMPS)/spares
	$(call run_stage,spares,$(PNR) flow/spares.tcl)

$(B)/5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(B)/6_place.odb $(B)/6_place.def &: $(STAMPS)/place
	$(call run_stage,place,$(PNR) flow/place.tcl)

$(B)/7_cts.odb $(B)/7_cts.def &: $(STAMPS)/cts
	$(call run_stage,cts,$(PNR) flow/cts.tcl)

$(B)/8_repair.odb $(B)/8_repair.def &: $(STAMPS)/repair
	$(call run_stage,repair,$(PNR) flow/repair.tcl)

$(B)/9_groute.odb $(B)/9_groute.def $(B)/9_groute.guide &: $(STAMPS)/groute
	$(call run_stage,groute,$(PNR) flow/global_route.tcl)

$(FINAL)/final.odb $(FINAL)/final.def &: $(STAMPS)/route
	$(call run_stage,route,$(PNR) flow/route.tcl)

$(FINAL)/final.gds: $(STAMPS)/stream
	$(call run_stage,stream,$(PNR) flow/stream.tcl)

# Stamps after the previous checkpoint
$(STAMPS)/floorplan: $(B)/1_synth.v
$(STAMPS)/scan_swap: $(B)/2_floorplan.odb
$(STAMPS)/pdn: $(B)/3_scan_swap.odb
$(STAMPS)/spares: $(B)/4_pdn.odb
$(STAMPS)/scan_stitch: $(B)/4_1_spares.odb
$(STAMPS)/place: $(B)/5_scan_stitch.odb
$(STAMPS)/cts: $(B)/6_place.odb
$(STAMPS)/repair: $(B)/7_cts.odb
$(STAMPS)/groute: $(B)/8_repair.odb
$(STAMPS)/route: $(B)/9_groute.odb
$(STAMPS)/stream: $(FINAL)/final.odb
$(STAMPS)/report_place: $(B)/6_place.odb
$(STAMPS)/report_clocks: $(B)/7_cts.odb
$(STAMPS)/report_route: $(B)/7_cts.odb
$(STAMPS)/picture: $(B)/6_place.def
$(STAMPS)/report_final: $(FINAL)/final.odb
$(STAMPS)/report_layout: $(B)/2_floorplan.odb $(FINAL)/final.odb
$(STAMPS)/clocks_slow $(STAMPS)/clocks_typ $(STAMPS)/clocks_fast: $(FINAL)/final.odb
$(STAMPS)/layout_picture: $(FINAL)/final.def
$(STAMPS)/power_sources: $(FINAL)/final.odb

$(RUNS)/6_place_timing.txt: $(STAMPS)/report_place
	$(call run_stage,report_place,DDM_CHECKPOINT=6_place $(PNR) flow/report_place.tcl)

$(RUNS)/7_cts_clocks.txt: $(STAMPS)/report_clocks
	$(call run_stage,report_clocks,DDM_CHECKPOINT=7_cts $(PNR) flow/clock_report.tcl)

$(RUNS)/7_cts_route_trial.txt: $(STAMPS)/report_route
	$(call run_stage,report_route,DDM_CHECKPOINT=7_cts $(PNR) flow/report_route.tcl)

$(RUNS)/placement.png: $(STAMPS)/picture
	$(call run_stage,picture,DDM_DEF=$(B)/6_place.def DDM_PICTURE=$@ $(OPENROAD) flow/picture.tcl)

# Reports of the routed base
$(RUNS)/10_route_timing.txt: $(STAMPS)/report_final
	$(call run_stage,report_final,DDM_CHECKPOINT=$(VARIANT)/final DDM_REPORT=$@ $(PNR) flow/report_place.tcl)

$(B)/reports/final_clocks_%.txt: $(STAMPS)/clocks_%
	$(call run_stage,clocks_$*,DDM_CHECKPOINT=$(VARIANT)/final DDM_CORNER=$* DDM_REPORT=$@ $(PNR) flow/clock_report.tcl)

$(RUNS)/10_route_clocks.txt: $(CLOCK_REPORTS)
	cat $(CLOCK_REPORTS) > $@

$(RUNS)/layout.txt: $(STAMPS)/report_layout
	$(call run_stage,report_layout_floorplan,DDM_CHECKPOINT=2_floorplan DDM_REPORT=$(B)/reports/layout_floorplan.txt $(PNR) flow/report_layout.tcl)
	$(call run_stage,report_layout_final,DDM_CHECKPOINT=$(VARIANT)/final DDM_REPORT=$(B)/reports/layout_final.txt $(PNR) flow/report_layout.tcl)
	cat $(B)/reports/layout_floorplan.txt $(B)/reports/layout_final.txt > $@

$(RUNS)/layout.png: $(STAMPS)/layout_picture
	$(call run_stage,layout_picture,DDM_DEF=$(FINAL)/final.def DDM_PICTURE=$@ DDM_ROUTED=1 $(OPENROAD) flow/picture.tcl)

# Cells added and removed by stage and cause
$(foreach stage,$(CELL_STAGES),$(eval $(STAMPS)/cells_$(stage): $(B)/$(CP_$(stage)).odb))

$(B)/reports/cells_%.txt: $(STAMPS)/cells_%
	$(call run_stage,cells_$*,DDM_CHECKPOINT=$(CP_$*) DDM_REPORT=$@ $(PNR) flow/cell_list.tcl)

$(RUNS)/cell_growth.txt: $(CELL_LISTS) flow/cell_growth.tcl
	tclsh flow/cell_growth.tcl $@ $(foreach stage,$(CELL_STAGES),$(stage)=$(B)/reports/cells_$(stage).txt) > /dev/null

# Supply feed points into signoff/PRODUCT_supply.toml (doc/integration.rst)
power-sources: $(STAMPS)/power_sources
	$(call run_stage,power_sources,DDM_CHECKPOINT=$(VARIANT)/final DDM_TOML=signoff/$(PRODUCT)_supply.toml $(PNR) flow/power_sources.tcl)

# Run times of the last runs
$(RUNS)/flow_times.txt: $(FINAL)/final.gds $(RUNS)/6_place_timing.txt $(RUNS)/7_cts_clocks.txt $(RUNS)/7_cts_route_trial.txt $(RUNS)/placement.png $(ROUTED_REPORTS)
	@{ echo "stage          seconds (last run, $(THREADS) threads)"; \
	  for stage in $(STAGES) report_place report_clocks report_route picture report_final clocks_slow clocks_typ clocks_fast report_layout_floorplan report_layout_final layout_picture $(addprefix cells_,$(CELL_STAGES)); do \
	    if [ -f $(B)/times/$$stage ]; then printf "%-24s %s\n" $$(cat $(B)/times/$$stage); fi; \
	  done; } > $@

# redo-STAGE: that stage and all after it run again
REPORT_STAMPS := report_place report_clocks report_route picture report_final report_layout clocks_slow clocks_typ clocks_fast layout_picture $(addprefix cells_,$(CELL_STAGES))
define redo_rule
redo-$(1):
	@found=0; for stage in $(STAGES); do \
	  if [ "$$$$stage" = "$(1)" ]; then found=1; fi; \
	  if [ $$$$found = 1 ]; then rm -f $(STAMPS)/$$$$stage; fi; \
	done; for stage in $(REPORT_STAMPS); do rm -f $(STAMPS)/$$$$stage; done
	$$(MAKE) flow
endef
$(foreach stage,$(STAGES),$(eval $(call redo_rule,$(stage))))

clean-flow:
	rm -rf $(B)

FORCE:

# Negative tests of the flow's own checks, each on a bad input made from the real one:
# the exposure report on parasitics older than the layout, the growth report on a list
# with a line cut short, and the core on a die that is no whole number of sites.
# Result: build/own/negative/flow.txt; exit 0 only if every check failed as expected.
NEGATIVE := build/own/negative
.PHONY: negative-flow
negative-flow: $(FINAL)/final.odb $(B)/reports/cells_route.txt build/eco_probe/report.json
	@mkdir -p $(NEGATIVE) $(B)/negative/parasitics
	@rm -f $(B)/negative/*.log
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  cp build/eco_probe/parasitics/$$corner.spef $(B)/negative/parasitics/ || exit 1; \
	  touch -d '2000-01-01' $(B)/negative/parasitics/$$corner.spef; \
	done
	@DDM_CHECKPOINT=$(VARIANT)/final DDM_SPEF_DIR=$(CURDIR)/$(B)/negative/parasitics DDM_REPORT=$(B)/negative/exposure.txt \
	  $(PNR) flow/report_place.tcl > $(B)/negative/exposure.log 2>&1; echo "exit $$?" >> $(B)/negative/exposure.log
	@sed '1s/ [^ ]*$$//' $(B)/reports/cells_route.txt > $(B)/negative/cells_cut.txt
	@tclsh flow/cell_growth.tcl $(B)/negative/growth.txt floorplan=$(B)/reports/cells_floorplan.txt \
	  route=$(B)/negative/cells_cut.txt > $(B)/negative/growth.log 2>&1; echo "exit $$?" >> $(B)/negative/growth.log
	@echo 'source flow/common.tcl; source flow/config.tcl; ddm_core_grid [expr {$$ddm_die_w + 0.02}] $$ddm_die_h 0.48 3.78' \
	  > $(B)/negative/core.tcl
	@tclsh $(B)/negative/core.tcl > $(B)/negative/core.log 2>&1; echo "exit $$?" >> $(B)/negative/core.log
	@result=PASS; lines=""; \
	for case in "exposure:are older than" "growth:unread line" "core:no whole number of sites"; do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(B)/negative/$$name.log; \
	  line=$$(grep -m1 -- "$$message" $$log); \
	  if grep -q '^exit 0$$' $$log || [ -z "$$line" ]; then result=FAIL; line="$$name: no failure with '$$message' ($$log)"; fi; \
	  lines="$$lines$$name: $$line"$$'\n'; \
	done; \
	if [ $$result = PASS ]; then head="PASS negative-flow: the checks failed as expected"; else head="FAIL negative-flow: a check did not fail as expected"; fi; \
	printf '%s\n%s' "$$head" "$$lines" > $(NEGATIVE)/flow.txt; cat $(NEGATIVE)/flow.txt; [ $$result = PASS ]
