# ---------------------------------------------------------------------------------
# mk/lp_checks.mk: own checks of stepping lp's revisions
# ---------------------------------------------------------------------------------
# Stepping lp is laid out in build/ddm_lp, so its checks take that folder and lp's
# settings from the rule, whatever STEPPING make was given. Results lie in build/own/lp
# and build/own/REV. The layouts are named by absolute path, so no check starts a flow
# stage.

LP_BUILD := $(CURDIR)/build/ddm_lp
LP_ENV := DDM_PRODUCT=ddm DDM_STEPPING=lp DDM_BUILD=$(LP_BUILD)
LP_REVISIONS := base_lp eco_lp
# routed database of a revision: eco_lp is build/ddm_lp/eco/final.odb
lp_final = $(LP_BUILD)/$(patsubst %_lp,%,$(1))/final.odb
# build folder, design file and run name of the level, as mk/checks.mk names those of
# each product
OWN_BUILD_ddm_lp := $(LP_BUILD)
OWN_DESIGN_ddm_lp := --design design_lp.json
OWN_NAME_ddm_lp := own_lp

.PHONY: equiv-cts-lp check-floorplan-lp check-placed-lp negative-placed-lp negative-floorplan-lp \
	negative-clocks-lp negative-scan-lp negative-equiv-lp test-reset-lp_rtl report-resets-lp \
	$(foreach rev,$(LP_REVISIONS),check-clocks-$(rev) test-scan-$(rev) test-reset-$(rev) report-resets-$(rev))

# ---------------------------------------------------------------------------------
# Layout checks of the base
# ---------------------------------------------------------------------------------
# equivalence of the clock tree stage's netlist with the lp reference netlist and RTL
# (CI), the spare registers unread
equiv-cts-lp: own-clear/lp/equiv_cts $(LP_BUILD)/7_cts.odb $(LP_BUILD)/1_synth.v
	@$(RUN_CHECK) $(OWN)/lp/equiv_cts.txt "equiv_cts lp" env $(LP_ENV) $(EQUIV) $(LP_BUILD)/7_cts.odb \
	  --golden $(LP_BUILD)/1_synth.v $(OWN_DESIGN_ddm_lp) --name $(OWN_NAME_ddm_lp)_7_cts --threads $(CHECK_THREADS) \
	  --verdict $(OWN)/lp/equiv_cts.txt --label "equiv_cts lp"

# starting utilization (the spare cells counted), outline, die of the routed revisions
check-floorplan-lp: own-clear/lp/floorplan $(LP_BUILD)/2_floorplan.odb $(LP_BUILD)/4_1_spares.odb \
	  $(foreach rev,$(LP_REVISIONS),$(call lp_final,$(rev)))
	@$(RUN_CHECK) $(OWN)/lp/floorplan.txt "floorplan lp" env $(LP_ENV) python3 tests/layout/check_floorplan.py \
	  $(LP_BUILD)/2_floorplan.odb $(foreach rev,$(LP_REVISIONS),$(rev)=$(call lp_final,$(rev))) \
	  --spares $(LP_BUILD)/4_1_spares.odb --result $(OWN)/lp/floorplan.txt --label "floorplan lp"

# placed design with the spare groups, and the lp settings, against the plan (CI)
check-placed-lp: own-clear/lp/placed $(LP_BUILD)/7_cts.odb
	@$(RUN_CHECK) $(OWN)/lp/placed.txt "placed lp" env $(LP_ENV) DDM_DATABASE=$(LP_BUILD)/7_cts.odb \
	  DDM_SETTINGS=flow/config.tcl DDM_RESULT=$(OWN)/lp/placed.txt DDM_LABEL="placed lp" $(PNR) tests/layout/check_placed.tcl

# ---------------------------------------------------------------------------------
# Checks of each routed revision
# ---------------------------------------------------------------------------------
# clock insertion delay and skew, scan flush, four-state reset
$(foreach rev,$(LP_REVISIONS),$(eval $(call clocks_rule,$(rev),$(call lp_final,$(rev)),$(LP_ENV))))

define lp_simulation_rules
test-scan-$(1): $(call lp_final,$(1))
	bash tests/scan/run.sh $(1) $$(OWN)/$(1)/scan.txt $(call lp_final,$(1))

test-reset-$(1): $(call lp_final,$(1))
	bash tests/reset/run.sh $(1) $$(OWN)/$(1)/reset.txt $(call lp_final,$(1))
endef
$(foreach rev,$(LP_REVISIONS),$(eval $(call lp_simulation_rules,$(rev))))

# four-state reset check of the lp RTL (design_lp.json)
test-reset-lp_rtl:
	bash tests/reset/run.sh lp_rtl $(OWN)/lp_rtl/reset.txt

# ---------------------------------------------------------------------------------
# Reset trees of both revisions (mk/resets.mk), record runs/lp/reset_trees.txt
# ---------------------------------------------------------------------------------
RESETS_CONFIG_base_lp := signoff/ddm_base_lp.toml
RESETS_CONFIG_eco_lp := signoff/ddm_eco_lp.toml
RESETS_PARASITICS_base_lp ?= build/signoff_base_lp/parasitics
RESETS_PARASITICS_eco_lp ?= build/signoff_eco_lp/parasitics
RESETS_RECORD_LP := runs/lp/reset_trees.txt

# $(1) revision
define lp_resets_rule
report-resets-$(1): own-clear/$(1)/reset_trees $(call lp_final,$(1))
	@rm -f $$(OWN)/$(1)/reset_trees_summary.txt
	@mkdir -p $$(OWN)/$(1)
	@period=$$$$($$(call resets_period,$$(RESETS_CONFIG_$(1))) 2> $$(OWN)/$(1)/reset_trees.log) \
	  || { cat $$(OWN)/$(1)/reset_trees.log; echo "resets $(1): no clk_period under [vars] in $$(RESETS_CONFIG_$(1))"; exit 1; }; \
	echo "== resets $(1): $(call lp_final,$(1)), clk $$$$period ns, parasitics $$(RESETS_PARASITICS_$(1))"; \
	if ! env $(LP_ENV) DDM_RESET_FALL=1 DDM_THREADS=$$(RESETS_THREADS) DDM_DATABASE=$(call lp_final,$(1)) \
	  DDM_SPEF_DIR=$$(abspath $$(RESETS_PARASITICS_$(1))) DDM_CLK_PERIOD=$$$$period \
	  DDM_REPORT=$$(OWN)/$(1)/reset_trees.txt DDM_SUMMARY=$$(OWN)/$(1)/reset_trees_summary.txt \
	  DDM_LABEL="resets $(1)" $$(PNR) flow/reset_trees.tcl > $$(OWN)/$(1)/reset_trees.log 2>&1; then \
	  grep -h '^reset_trees: ' $$(OWN)/$(1)/reset_trees.log || tail -5 $$(OWN)/$(1)/reset_trees.log; \
	  echo "resets $(1): no report: see $$(OWN)/$(1)/reset_trees.log"; exit 1; fi
	@cat $$(OWN)/$(1)/reset_trees_summary.txt
endef
$(foreach rev,$(LP_REVISIONS),$(eval $(call lp_resets_rule,$(rev))))
$(eval $(call resets_record_rule,report-resets-lp,lp,$(LP_REVISIONS),$(RESETS_RECORD_LP)))

# ---------------------------------------------------------------------------------
# Negative tests: the checks on bad inputs made from lp's own databases
# ---------------------------------------------------------------------------------
negative-placed-lp: own-clear/negative/placed-lp $(LP_BUILD)/7_cts.odb
	@$(RUN_NEGATIVE) placed-lp $(NEGATIVE)/placed-lp/result.txt \
	  --bad "$(LP_ENV) DDM_DATABASE=$(LP_BUILD)/7_cts.odb DDM_BAD=$(NEGATIVE)/placed-lp/bad.odb \
	    DDM_BAD_SETTINGS=$(NEGATIVE)/placed-lp/config.tcl $(PNR) tests/layout/placed_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/placed-lp/result.txt 'placed-lp negative' env $(LP_ENV) \
	    DDM_DATABASE=$(CURDIR)/$(NEGATIVE)/placed-lp/bad.odb DDM_SETTINGS=$(NEGATIVE)/placed-lp/config.tcl \
	    DDM_RESULT=$(NEGATIVE)/placed-lp/result.txt DDM_LABEL='placed-lp negative' $(PNR) tests/layout/check_placed.tcl" \
	  --expect "CT1 is not flush with the south edge" --expect "port irq is on the east edge" \
	  --expect "chain 6 mixes clocks" --expect "ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1" \
	  --expect "spare group 7 is off its grid point" --expect "spare group 12 lacks spare_12_nor1"

negative-floorplan-lp: own-clear/negative/floorplan-lp $(LP_BUILD)/2_floorplan.odb $(LP_BUILD)/4_1_spares.odb \
	  $(foreach rev,$(LP_REVISIONS),$(call lp_final,$(rev)))
	@$(RUN_NEGATIVE) floorplan-lp $(NEGATIVE)/floorplan-lp/result.txt \
	  --bad "$(LP_ENV) DDM_DATABASE=$(LP_BUILD)/2_floorplan.odb DDM_BAD=$(NEGATIVE)/floorplan-lp/bad.odb \
	    $(PNR) tests/layout/floorplan_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/floorplan-lp/result.txt 'floorplan-lp negative' env $(LP_ENV) \
	    python3 tests/layout/check_floorplan.py $(NEGATIVE)/floorplan-lp/bad.odb \
	    $(foreach rev,$(LP_REVISIONS),$(rev)=$(call lp_final,$(rev))) --spares $(LP_BUILD)/4_1_spares.odb \
	    --result $(NEGATIVE)/floorplan-lp/result.txt --label 'floorplan-lp negative'" \
	  --expect "% is not 54 +- 0.5 %" --expect "die aspect 1.000 is not 1.4" \
	  $(foreach rev,$(LP_REVISIONS),--expect "$(rev) die")

# BIN1's clock pin behind three delay cells in the routed base
negative-clocks-lp: own-clear/negative/clocks-lp $(call lp_final,base_lp)
	@$(RUN_NEGATIVE) clocks-lp $(NEGATIVE)/clocks-lp/result.txt \
	  --bad "$(LP_ENV) DDM_DATABASE=$(call lp_final,base_lp) DDM_BAD=$(NEGATIVE)/clocks-lp/bad.odb \
	    $(PNR) tests/layout/clocks_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/clocks-lp/result.txt 'clocks-lp negative' env $(LP_ENV) \
	    DDM_DATABASE=$(CURDIR)/$(NEGATIVE)/clocks-lp/bad.odb DDM_REPORT=$(NEGATIVE)/clocks-lp/report.txt \
	    DDM_RESULT=$(NEGATIVE)/clocks-lp/result.txt DDM_LABEL='clocks-lp negative' $(PNR) flow/clock_report.tcl" \
	  --expect "clk insertion delay" --expect "is over 2.70 ns" --expect "skew"

# chain 3 of the routed base cut
negative-scan-lp: $(call lp_final,base_lp)
	bash tests/scan/negative.sh base_lp

# one gate of the clock tree stage's netlist swapped, against the lp reference
$(eval $(call equiv_negative_rule,equiv-lp,,own_lp_negative,--expect "of 2 checks not passed" --expect "netlist exit 1",ddm_lp))
