# ---------------------------------------------------------------------------------
# mk/resets.mk: reset distribution of each routed revision
# ---------------------------------------------------------------------------------
# A report, not a check: sign-off judges recovery and removal. Each revision's report
# (build/own/REV/reset_trees.txt) times its routed database with the parasitics of its
# sign-off, at the clk period of its sign-off configuration, one session a corner
# (flow/reset_trees.tcl). The database is named by absolute path, which no rule of the
# flow matches, so no report starts a flow stage (mk/checks.mk).

# the first stepping's three revisions and stepping m1's three (mk/m1.mk)
RESETS_ALL := base eco fast base_m1 eco_m1 fast_m1
RESETS_REVISIONS ?= $(RESETS_ALL)
# the derivative's two, with a record of their own (make report-resets-ddm64)
RESETS_DDM64 := ddm64_base ddm64_eco
RESETS_THREADS := 4
RESETS_CONFIG_base := signoff/ddm.toml
RESETS_CONFIG_eco := signoff/ddm_eco.toml
RESETS_CONFIG_fast := signoff/ddm_fast.toml
RESETS_CONFIG_base_m1 := signoff/ddm_base_m1.toml
RESETS_CONFIG_eco_m1 := signoff/ddm_eco_m1.toml
RESETS_CONFIG_fast_m1 := signoff/ddm_fast_m1.toml
RESETS_CONFIG_ddm64_base := signoff/ddm64.toml
RESETS_CONFIG_ddm64_eco := signoff/ddm64_eco.toml
# Parasitics: the whole sign-off's output folder of the revision
RESETS_PARASITICS_base ?= build/signoff_base/parasitics
RESETS_PARASITICS_eco ?= build/signoff_eco/parasitics
RESETS_PARASITICS_fast ?= build/signoff_fast/parasitics
RESETS_PARASITICS_base_m1 ?= build/signoff_base_m1/parasitics
RESETS_PARASITICS_eco_m1 ?= build/signoff_eco_m1/parasitics
RESETS_PARASITICS_fast_m1 ?= build/signoff_fast_m1/parasitics
RESETS_PARASITICS_ddm64_base ?= build/signoff_ddm64_base/parasitics
RESETS_PARASITICS_ddm64_eco ?= build/signoff_ddm64_eco/parasitics
# Records of each product, whatever PRODUCT make was given
RESETS_RECORD := runs/reset_trees.txt
RESETS_RECORD_DDM64 := runs/ddm64/reset_trees.txt

# routed database of a revision (ddm64_eco: build/ddm64/eco/final.odb), and the
# product's settings for the derivative's sessions
resets_product = $(if $(filter ddm64_%,$(1)),ddm64,ddm)
resets_database = build/$(call resets_product,$(1))/$(patsubst ddm64_%,%,$(1))/final.odb
resets_env = $(if $(filter ddm64_%,$(1)),DDM_PRODUCT=ddm64 DDM_BUILD=$(CURDIR)/build/ddm64) $(if $(filter %_m2,$(1)),DDM_RESET_FALL=1)

# clk period of a sign-off configuration: [vars] clk_period
resets_period = python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["vars"]["clk_period"])' $(1)

.PHONY: report-resets report-resets-ddm64 $(addprefix report-resets-,$(RESETS_ALL) $(RESETS_DDM64))

# $(1) revision
define resets_rule
report-resets-$(1): own-clear/$(1)/reset_trees $(CURDIR)/$(call resets_database,$(1))
	@rm -f $$(OWN)/$(1)/reset_trees_summary.txt
	@mkdir -p $$(OWN)/$(1)
	@period=$$$$($$(call resets_period,$$(RESETS_CONFIG_$(1))) 2> $$(OWN)/$(1)/reset_trees.log) \
	  || { cat $$(OWN)/$(1)/reset_trees.log; echo "resets $(1): no clk_period under [vars] in $$(RESETS_CONFIG_$(1))"; exit 1; }; \
	echo "== resets $(1): $(call resets_database,$(1)), clk $$$$period ns, parasitics $$(RESETS_PARASITICS_$(1))"; \
	if ! env $(call resets_env,$(1)) DDM_THREADS=$$(RESETS_THREADS) DDM_DATABASE=$(CURDIR)/$(call resets_database,$(1)) \
	  DDM_SPEF_DIR=$$(abspath $$(RESETS_PARASITICS_$(1))) DDM_CLK_PERIOD=$$$$period \
	  DDM_REPORT=$$(OWN)/$(1)/reset_trees.txt DDM_SUMMARY=$$(OWN)/$(1)/reset_trees_summary.txt \
	  DDM_LABEL="resets $(1)" $$(PNR) flow/reset_trees.tcl > $$(OWN)/$(1)/reset_trees.log 2>&1; then \
	  grep -h '^reset_trees: ' $$(OWN)/$(1)/reset_trees.log || tail -5 $$(OWN)/$(1)/reset_trees.log; \
	  echo "resets $(1): no report: see $$(OWN)/$(1)/reset_trees.log"; exit 1; fi
	@cat $$(OWN)/$(1)/reset_trees_summary.txt
endef
$(foreach revision,$(RESETS_ALL) $(RESETS_DDM64),$(eval $(call resets_rule,$(revision))))

# All revisions of a product and the committed summary: one block per revision. The
# result line in build/own/all/resets.txt (build/own/ddm64/resets.txt for the
# derivative) says whether every report was written; make signoff's summary reads it
# among the own results.
# $(1) target, $(2) result folder, $(3) revisions, $(4) record
define resets_record_rule
$(1): own-clear/$(2)/resets
	@mkdir -p $$(OWN)/$(2)
	@if $$(MAKE) --no-print-directory $(1)-all; then \
	  echo "PASS resets $(2): reports of $(3) written ($(4))" > $$(OWN)/$(2)/resets.txt; \
	else echo "FAIL resets $(2): a report of $(3) could not be written (build/own/REV/reset_trees.log)" > $$(OWN)/$(2)/resets.txt; fi
	@cat $$(OWN)/$(2)/resets.txt; grep -q '^PASS' $$(OWN)/$(2)/resets.txt

.PHONY: $(1)-all
$(1)-all: $$(addprefix report-resets-,$(3))
	@{ echo "Reset distribution of each routed revision: per tree and corner, the asynchronous reset"; \
	  echo "pins reached (sinks), the cells between the root and a sink (depth), the spread of the"; \
	  echo "release's late arrival over the sinks, the worst recovery and removal slack in functional"; \
	  echo "mode at the revision's clk period, and the chain of cells from the root's output to the"; \
	  echo "deepest sink and to the latest one, with its delay."; \
	  echo "Generated by make $(1) (mk/resets.mk, flow/reset_trees.tcl) from"; \
	  echo "build/own/REV/reset_trees.txt; do not edit."; \
	  for revision in $(3); do echo; cat $$(OWN)/$$$$revision/reset_trees_summary.txt || exit 1; done; \
	} > $(4).tmp
	@mv $(4).tmp $(4)
	@echo "resets: wrote $(4) ($(3))"
endef
$(eval $(call resets_record_rule,report-resets,all,$(RESETS_REVISIONS),$(RESETS_RECORD)))
$(eval $(call resets_record_rule,report-resets-ddm64,ddm64,$(RESETS_DDM64),$(RESETS_RECORD_DDM64)))
