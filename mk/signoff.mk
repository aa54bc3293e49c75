# ---------------------------------------------------------------------------------
# mk/signoff.mk: the fifteen revisions built, signed off and checked
# ---------------------------------------------------------------------------------

# ---------------------------------------------------------------------------------
# Parallelism
# ---------------------------------------------------------------------------------
# Whole sign-offs side by side, the machine's cores shared out between them. A run keeps
# its jobs busy for most of its time, so the gain lies in the start and end of each run,
# where it has fewer jobs ready than threads, and in the views built beside the runs.
# One run at -j 5 peaked at 13.8 GB (the summed resident size of its processes), so
# three stay inside 47 GB. A run with --record rewrites runs/signoff.csv, so with
# RECORD=1 the runs go one at a time; SIGNOFF_PARALLEL=1 does the same, with every core.
SIGNOFF_CORES := $(shell nproc)
SIGNOFF_PARALLEL := $(if $(RECORD),1,3)
SIGNOFF_JOBS := $(shell echo $$(( $(SIGNOFF_CORES) / $(SIGNOFF_PARALLEL) )))
# Layout steps side by side: after ddm's flow, the rounds of eco and fast, the
# derivative's flow and round and stepping lp's flow and rounds are independent. Each
# step keeps its own pinned threads, so that its layout does not change.
SIGNOFF_BUILD_PARALLEL := 3
# Jobs of the ECO rounds in make signoff: the rounds of eco and of fast side by side.
SIGNOFF_ROUND_JOBS := 2
# Jobs of the m1 and m2 changes in make signoff: three revisions side by side, each at
# the change's own four threads
SIGNOFF_M1_JOBS := 3
SIGNOFF_M2_JOBS := 3
# Own checks and negative tests side by side; none shares an output folder with another
SIGNOFF_OWN_PARALLEL := 3

SIGNOFF_RECORD := $(if $(RECORD),--record)
# make signoff RELEASE=1: the whole sign-offs run with the release bars (nothing open)
SIGNOFF_RELEASE := $(if $(RELEASE),--release)
SIGNOFF_SUMMARY := build/signoff_summary.txt

# Own checks of stepping m2: those of each m2 revision (mk/checks.mk), its timing against
# its start (check-m2-timing-START, mk/m2.mk), the four-state reset check of the m2 RTL of
# both products and the reset-tree reports (below)
M2_OWN_KINDS := check-equiv check-placed check-masks test-scan test-reset check-clocks
# mk/m2.mk names a revision without its _m2: check-m2-timing-base for base_m2
m2_timing_target = check-m2-timing-$(patsubst %_m2,%,$(1))
OWN_CHECKS_M2 := test-reset-m2_rtl test-reset-ddm64_m2_rtl \
  $(foreach rev,$(M2_CHECK_REVS),$(addsuffix -$(rev),$(M2_OWN_KINDS)) $(call m2_timing_target,$(rev))) \
  report-resets-m2 report-resets-ddm64-m2 \
  test-reset-length-m2 test-reset-length-ddm64-m2 test-e2-m2 test-e2-ddm64-m2 \
  check-synth-m1-sha256 check-synth-ddm64-sha256

# Result file of each of these checks: build/own/REV/CHECK.txt for check-CHECK-REV and
# test-CHECK-REV; build/own/LEVEL_REV/m2-timing.txt for the timing. The summary gets them
# as TARGET=PATH: its own rule for result files knows the revisions up to the derivative
# alone.
$(foreach rev,$(M2_CHECK_REVS) m2_rtl ddm64_m2_rtl,$(foreach kind,$(M2_OWN_KINDS), \
  $(eval OWN_RESULT_$(kind)-$(rev) := build/own/$(rev)/$(patsubst check-%,%,$(patsubst test-%,%,$(kind))).txt)))
$(foreach rev,$(M2_CHECK_REVS),$(eval OWN_RESULT_$(call m2_timing_target,$(rev)) := \
  build/own/$(if $(filter ddm64_%,$(rev)),,ddm_)$(rev)/m2-timing.txt))
OWN_RESULT_report-resets-m2 := build/own/m2/resets.txt
OWN_RESULT_report-resets-ddm64-m2 := build/own/ddm64_m2/resets.txt
OWN_RESULT_test-reset-length-m2 := build/own/m2/reset-length.txt
OWN_RESULT_test-reset-length-ddm64-m2 := build/own/ddm64_m2/reset-length.txt
OWN_RESULT_test-e2-m2 := build/own/m2/e2.txt
OWN_RESULT_test-e2-ddm64-m2 := build/own/ddm64_m2/e2.txt
OWN_RESULT_negative-reset-length-m2 := build/own/negative/reset-length-m2/result.txt
OWN_RESULT_negative-e2 := build/own/negative/e2/result.txt
own_summary_targets = $(foreach target,$(1),$(if $(OWN_RESULT_$(target)),$(target)=$(OWN_RESULT_$(target)),$(target)))

# Own checks of stepping lp (mk/lp_checks.mk): those of a base for base_lp, those of an
# ECO revision for eco_lp, the four-state reset check of the lp RTL and the reset-tree
# reports; the lp reference netlist proved against the m2 one (mk/lp_equiv.mk); and the
# sums of both m2 reference netlists, which the lp RTL must leave as they were.
OWN_CHECKS_LP := test-reset-lp_rtl equiv-cts-lp check-placed-lp check-floorplan-lp \
  $(foreach rev,base_lp eco_lp,test-scan-$(rev) test-reset-$(rev) check-clocks-$(rev)) \
  report-resets-lp check-equiv-lp-m2 check-synth-m2-sha256 check-synth-ddm64-m2-sha256
OWN_NEGATIVE_LP := negative-placed-lp negative-floorplan-lp negative-clocks-lp negative-scan-lp negative-equiv-lp \
  negative-equiv-lp-m2 negative-equiv-lp-m2-borrow negative-synth-m2-sha256 negative-synth-ddm64-m2-sha256 \
  negative-power-report
OWN_RESULT_test-reset-lp_rtl := build/own/lp_rtl/reset.txt
OWN_RESULT_equiv-cts-lp := build/own/lp/equiv_cts.txt
OWN_RESULT_check-placed-lp := build/own/lp/placed.txt
OWN_RESULT_check-floorplan-lp := build/own/lp/floorplan.txt
$(foreach rev,base_lp eco_lp,$(foreach kind,test-scan test-reset check-clocks, \
  $(eval OWN_RESULT_$(kind)-$(rev) := build/own/$(rev)/$(patsubst check-%,%,$(patsubst test-%,%,$(kind))).txt)))
OWN_RESULT_report-resets-lp := build/own/lp/resets.txt
OWN_RESULT_check-equiv-lp-m2 := build/own/lp/equiv-m2.txt
# Power reports of stepping lp and of the m2 revisions it is held against, from the whole
# sign-offs (mk/power.mk, runs/power/), and the report's negative test on base's run
SIGNOFF_POWER_REPORTS := base_m2 eco_m2 base_lp eco_lp
OWN_RESULT_negative-power-report := build/own/negative/power-report/result.txt

OWN_CHECKS := test-reset-rtl test-reset-length check-synth-sha256 equiv-cts check-placed check-floorplan \
  test-scan-base test-reset-base check-clocks-base \
  test-scan-eco test-reset-eco check-clocks-eco \
  test-scan-fast test-reset-fast check-clocks-fast \
  check-equiv-m1-base check-placed-m1-base check-masks-m1-base test-scan-base_m1 test-reset-base_m1 check-clocks-base_m1 check-m1-timing-base_m1 \
  check-equiv-m1-eco check-placed-m1-eco check-masks-m1-eco test-scan-eco_m1 test-reset-eco_m1 check-clocks-eco_m1 check-m1-timing-eco_m1 \
  check-equiv-m1-fast check-placed-m1-fast check-masks-m1-fast test-scan-fast_m1 test-reset-fast_m1 check-clocks-fast_m1 check-m1-timing-fast_m1 \
  report-resets \
  test-reset-rtl-ddm64 test-reset-length-ddm64 equiv-cts-ddm64 check-placed-ddm64 check-floorplan-ddm64 \
  test-scan-ddm64_base test-reset-ddm64_base check-clocks-ddm64_base \
  test-scan-ddm64_eco test-reset-ddm64_eco check-clocks-ddm64_eco \
  report-resets-ddm64 \
  $(OWN_CHECKS_M2) $(OWN_CHECKS_LP)
OWN_NEGATIVE := negative-scan negative-reset negative-clocks negative-floorplan negative-placed negative-equiv negative-equiv-spare \
  negative-equiv-spare-gate negative-equiv-unpaired negative-reset-spare negative-metal negative-synth-sha256 \
  negative-equiv-m1-unlisted negative-equiv-m1-golden negative-placed-m1 negative-masks negative-m1-scd negative-m1-timing \
  negative-equiv-ddm64 negative-placed-ddm64 negative-floorplan-ddm64 negative-scan-ddm64 negative-reset-ddm64 \
  negative-reset-spare-ddm64 negative-clocks-ddm64 negative-reset-length negative-equiv-m2-golden \
  negative-m2-timing negative-reset-length-m2 negative-e2 negative-synth-m1-sha256 negative-synth-ddm64-sha256 \
  $(OWN_NEGATIVE_LP)

# The fifteen revisions: the first stepping's base, eco and fast; stepping m1's three,
# each made from its start's routed database by the metal-only change (mk/m1.mk); the
# 64-lag derivative's base and eco (make PRODUCT=ddm64 flow, make PRODUCT=ddm64 eco);
# stepping m2's five, made by the metal-only change of each product (mk/m2.mk) from
# base_m1, eco_m1, fast_m1, ddm64_base and ddm64_eco; stepping lp's new base and its eco
# revision (make STEPPING=lp flow, make STEPPING=lp eco). The summary keeps this order.
SIGNOFF_REVISIONS := base eco fast base_m1 eco_m1 fast_m1 ddm64_base ddm64_eco \
  base_m2 eco_m2 fast_m2 ddm64_base_m2 ddm64_eco_m2 base_lp eco_lp
SIGNOFF_CONFIG_base := signoff/ddm.toml
SIGNOFF_CONFIG_eco := signoff/ddm_eco.toml
SIGNOFF_CONFIG_fast := signoff/ddm_fast.toml
SIGNOFF_CONFIG_base_m1 := signoff/ddm_base_m1.toml
SIGNOFF_CONFIG_eco_m1 := signoff/ddm_eco_m1.toml
SIGNOFF_CONFIG_fast_m1 := signoff/ddm_fast_m1.toml
SIGNOFF_CONFIG_ddm64_base := signoff/ddm64.toml
SIGNOFF_CONFIG_ddm64_eco := signoff/ddm64_eco.toml
SIGNOFF_CONFIG_base_m2 := signoff/ddm_base_m2.toml
SIGNOFF_CONFIG_eco_m2 := signoff/ddm_eco_m2.toml
SIGNOFF_CONFIG_fast_m2 := signoff/ddm_fast_m2.toml
SIGNOFF_CONFIG_ddm64_base_m2 := signoff/ddm64_base_m2.toml
SIGNOFF_CONFIG_ddm64_eco_m2 := signoff/ddm64_eco_m2.toml
SIGNOFF_CONFIG_base_lp := signoff/ddm_base_lp.toml
SIGNOFF_CONFIG_eco_lp := signoff/ddm_eco_lp.toml
# Shared files, and the limits and feed points of the revision's product
SIGNOFF_FILES := signoff/common.toml signoff/crossings_m2.toml signoff/pending
signoff_product_files = signoff/$(call views_product,$(1)).limits.toml signoff/$(call views_product,$(1))_supply.toml

# The derivative's and stepping lp's layouts, by absolute path: no rule of this make
# builds them
DDM64_BASE := $(CURDIR)/build/ddm64/base
DDM64_ECO := $(CURDIR)/build/ddm64/eco
LP_BASE := $(CURDIR)/build/ddm_lp/base
LP_ECO := $(CURDIR)/build/ddm_lp/eco

.PHONY: signoff signoff-runs signoff-layouts own-checks own-negative $(addprefix signoff-,$(SIGNOFF_REVISIONS)) \
	$(addprefix signoff-layouts-,rounds m1 ddm64 lp m2)

# Order: ddm's flow; the other layouts (signoff-layouts, below); then the views of the
# fifteen revisions with their own checks, and the whole sign-offs side by side, each
# after its revision's views, which its rebuilt check compares with the committed ones
# in views/; then the own checks of every revision, and their negative tests with the
# views' negative tests of both products, each group side by side. Every step after
# ddm's flow runs to its end, so that one run reports every miss; the summary decides,
# and counts the views' checks of each revision as results. A sign-off whose layout or
# views could not be built leaves no verdict, which the summary counts as a miss: the
# logs of an earlier run are removed first, so that none of their verdicts is read.
# make signoff never writes views/. The views' rules name the layouts by absolute path
# and build no layout, so the layouts are made first, in makes of their own.
signoff:
	rm -f $(foreach rev,$(SIGNOFF_REVISIONS),build/logs/signoff_$(rev).log build/logs/signoff_$(rev).status)
	rm -f $(foreach rev,$(VIEWS_REVISIONS),build/views/$(rev)/checks.txt) $(foreach folder,$(VIEWS_NEGATIVE),build/views/$(folder)/result.txt)
	$(MAKE) flow
	-$(MAKE) -k -j $(SIGNOFF_BUILD_PARALLEL) signoff-layouts
	-$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-runs views
	-$(MAKE) -k -j $(SIGNOFF_OWN_PARALLEL) own-checks
	-$(MAKE) -k $(addprefix report-power-,$(SIGNOFF_POWER_REPORTS)) report-power-compare
	-$(MAKE) -k -j $(SIGNOFF_OWN_PARALLEL) own-negative views-negative views-negative-ddm64
	python3 tests/signoff_summary.py --pending signoff/pending --revisions $(SIGNOFF_REVISIONS) \
	  --views $(VIEWS_REVISIONS) --views-negative $(VIEWS_NEGATIVE) --own $(call own_summary_targets,$(OWN_CHECKS)) \
	  --negative $(call own_summary_targets,$(OWN_NEGATIVE)) \
	  --out $(SIGNOFF_SUMMARY) --excerpt runs/signoff_summary.txt --excerpt-dir runs

# ---------------------------------------------------------------------------------
# Layouts after ddm's flow
# ---------------------------------------------------------------------------------
# Each step is a make of its own that runs to its end; a step that misses stops none of
# the others, and the summary counts the revisions that it leaves without a verdict.
# The rounds of eco and fast, the derivative's flow and round, and stepping lp's flow
# and rounds run side by side; the m1 changes follow the rounds, since fast_m1 starts
# from the fast revision, and the m2 changes follow m1 and the derivative. A flow runs
# one stage at a time (-j 1), as it would alone.
signoff-layouts: signoff-layouts-m2 signoff-layouts-lp

signoff-layouts-rounds:
	-$(MAKE) -k -j $(SIGNOFF_ROUND_JOBS) $(ECO)/final.gds $(FAST)/final.gds

signoff-layouts-m1: signoff-layouts-rounds
	-$(MAKE) -k -j $(SIGNOFF_M1_JOBS) m1

signoff-layouts-ddm64:
	-$(MAKE) -k -j 1 PRODUCT=ddm64 flow
	-$(MAKE) -k -j 1 PRODUCT=ddm64 build/ddm64/eco/final.gds

signoff-layouts-lp:
	-$(MAKE) -k -j 1 STEPPING=lp flow
	-$(MAKE) -k -j 1 STEPPING=lp build/ddm_lp/eco/final.gds runs/lp/eco_exposure.txt

signoff-layouts-m2: signoff-layouts-m1 signoff-layouts-ddm64
	-$(MAKE) -k -j $(SIGNOFF_M2_JOBS) m2

# ---------------------------------------------------------------------------------
# Whole sign-offs
# ---------------------------------------------------------------------------------
# In the summary's order, so that make -j 1 signoff-runs (or make signoff
# SIGNOFF_PARALLEL=1) runs them one at a time in that order.
signoff-runs: $(foreach rev,$(SIGNOFF_REVISIONS),build/signoff_$(rev)/report.json)

# A sign-off run's verdict is read by the summary; the run's exit status is kept in
# status.txt beside its report, so that a failed run stops nothing here. Each run needs
# its revision's layout and built views (mk/views.mk), which its rebuilt check reads.
# $(1) revision, $(2) its layout
define signoff_rule
signoff-$(1): build/signoff_$(1)/report.json

build/signoff_$(1)/report.json: $(2) $$(SIGNOFF_CONFIG_$(1)) $$(SIGNOFF_FILES) $$(call signoff_product_files,$(1)) FORCE \
  $$(call views_committed_files,$(1))
	@mkdir -p build/logs
	@echo "== sign-off of the $(1) revision (build/signoff_$(1), log build/logs/signoff_$(1).log)"
	@status=0; signoff run $$(SIGNOFF_CONFIG_$(1)) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_RECORD) $$(SIGNOFF_RELEASE) --out build/signoff_$(1) > build/logs/signoff_$(1).log 2>&1 || status=$$$$?; \
	echo $$$$status > build/logs/signoff_$(1).status; tail -1 build/logs/signoff_$(1).log
endef
$(eval $(call signoff_rule,base,$(FINAL)/final.gds $(FINAL)/final.def))
$(eval $(call signoff_rule,eco,$(ECO)/final.gds))
$(eval $(call signoff_rule,fast,$(FAST)/final.gds))
$(eval $(call signoff_rule,base_m1,$(B)/base_m1/final.gds))
$(eval $(call signoff_rule,eco_m1,$(B)/eco_m1/final.gds))
$(eval $(call signoff_rule,fast_m1,$(B)/fast_m1/final.gds))
$(eval $(call signoff_rule,ddm64_base,$(DDM64_BASE)/final.gds $(DDM64_BASE)/final.def))
$(eval $(call signoff_rule,ddm64_eco,$(DDM64_ECO)/final.gds))
$(foreach rev,$(M2_CHECK_REVS),$(eval $(call signoff_rule,$(rev),$(call m2_check_file,$(rev),final.gds) $(call m2_check_file,$(rev),final.def))))
$(eval $(call signoff_rule,base_lp,$(LP_BASE)/final.gds $(LP_BASE)/final.def))
$(eval $(call signoff_rule,eco_lp,$(LP_ECO)/final.gds))

own-checks: $(OWN_CHECKS)

own-negative: $(OWN_NEGATIVE)

# ---------------------------------------------------------------------------------
# Stepping m2 in make signoff
# ---------------------------------------------------------------------------------
# Reset-tree reports of the m2 revisions (mk/resets.mk), with records of their own,
# runs/reset_trees_m2.txt and runs/ddm64/reset_trees_m2.txt
RESETS_M2 := base_m2 eco_m2 fast_m2
RESETS_M2_DDM64 := ddm64_base_m2 ddm64_eco_m2
$(foreach rev,$(RESETS_M2) $(RESETS_M2_DDM64),$(eval RESETS_CONFIG_$(rev) := $(SIGNOFF_CONFIG_$(rev))) \
  $(eval RESETS_PARASITICS_$(rev) ?= build/signoff_$(rev)/parasitics))
.PHONY: report-resets-m2 report-resets-ddm64-m2 $(addprefix report-resets-,$(RESETS_M2) $(RESETS_M2_DDM64))
$(foreach rev,$(RESETS_M2) $(RESETS_M2_DDM64),$(eval $(call resets_rule,$(rev))))
$(eval $(call resets_record_rule,report-resets-m2,m2,$(RESETS_M2),runs/reset_trees_m2.txt))
$(eval $(call resets_record_rule,report-resets-ddm64-m2,ddm64_m2,$(RESETS_M2_DDM64),runs/ddm64/reset_trees_m2.txt))
