# ---------------------------------------------------------------------------------
# mk/power.mk: power reports by cell class and unit
# ---------------------------------------------------------------------------------
# make report-power-REV writes runs/power/REV.txt from the per-instance power of the
# revision's sign-off (POWER_RUN_REV, a whole run or one with --only power) and its
# layout. base draws the same power as base_m2 within 0.01 mW.

POWER_REPORT := python3 flow/power_report.py
POWER_REVISIONS := base base_m2 eco_m2 base_lp eco_lp

POWER_DEF_base    := build/ddm/base/final.def
POWER_DEF_base_m2 := build/ddm/base_m2/final.def
POWER_DEF_eco_m2  := build/ddm/eco_m2/final.def
POWER_DEF_base_lp := build/ddm_lp/base/final.def
POWER_DEF_eco_lp  := build/ddm_lp/eco/final.def

$(foreach rev,$(POWER_REVISIONS),$(eval POWER_RUN_$(rev) ?= build/signoff_$(rev)))

.PHONY: $(addprefix report-power-,$(POWER_REVISIONS)) report-power-compare negative-power-report

define power_report_rule
report-power-$(1):
	$$(POWER_REPORT) report --name $(1) --run $$(POWER_RUN_$(1)) --def $(POWER_DEF_$(1)) --out runs/power/$(1).txt
endef
$(foreach rev,$(POWER_REVISIONS),$(eval $(call power_report_rule,$(rev))))

# Each lp revision against the m2 revision of its clock, from the reports in runs/power
report-power-compare:
	$(POWER_REPORT) compare --out runs/power/compare.txt \
	  --set base_m2=runs/power/base_m2.txt base_lp=runs/power/base_lp.txt \
	  --set eco_m2=runs/power/eco_m2.txt eco_lp=runs/power/eco_lp.txt

# ---------------------------------------------------------------------------------
# Negative test: two copies of a real power file, one with line 100000 cut short and
# one with its total_w 1 mW higher, each beside a copy of its report.json, must both
# stop the generator with their messages.
# ---------------------------------------------------------------------------------
POWER_NEGATIVE := build/own/negative/power-report
POWER_NEGATIVE_REV := base
POWER_NEGATIVE_RUN = $(POWER_RUN_$(POWER_NEGATIVE_REV))

# case, awk edit of the copy, expected messages separated by |
POWER_NEGATIVE_CASES := \
  "short;NR == 100000 { NF = 5 };line 100000: 5 fields, the header has 6" \
  "total;NR == 100000 { \$$6 = \$$6 + 0.001 };is not internal_w + switching_w + leakage_w|but report.json gives power_mw"

negative-power-report:
	@rm -rf $(POWER_NEGATIVE)
	@mkdir -p $(POWER_NEGATIVE)
	@result=PASS; lines=""; source=$(POWER_NEGATIVE_RUN); \
	for case in $(POWER_NEGATIVE_CASES); do \
	  IFS=';' read -r name edit expected <<< "$$case"; \
	  folder=$(POWER_NEGATIVE)/$$name; log=$$folder/generator.log; \
	  mkdir -p $$folder/power; \
	  if ! cp $$source/report.json $$folder/report.json \
	    || ! awk -F'\t' -v OFS='\t' "$$edit { print }" $$source/power/instances.tsv > $$folder/power/instances.tsv \
	    || cmp -s $$source/power/instances.tsv $$folder/power/instances.tsv; then \
	    result=FAIL; lines="$$lines$$name: the bad copy of $$source could not be made"$$'\n'; continue; \
	  fi; \
	  $(POWER_REPORT) report --name $$name --run $$folder --def $(POWER_DEF_$(POWER_NEGATIVE_REV)) \
	    --out $$folder/report.txt > $$log 2>&1; status=$$?; \
	  missing=""; found=""; \
	  IFS='|' read -r -a messages <<< "$$expected"; \
	  for message in "$${messages[@]}"; do \
	    line=$$(grep -m1 -F -- "$$message" $$log) && found="$$found  $$line"$$'\n' || missing="$$missing '$$message'"; \
	  done; \
	  if [ $$status -eq 0 ]; then \
	    result=FAIL; lines="$$lines$$name: the generator passed the bad copy (exit 0, $$log)"$$'\n'; \
	  elif [ -n "$$missing" ]; then \
	    result=FAIL; lines="$$lines$$name: exit $$status without$$missing ($$log)"$$'\n'; \
	  else \
	    lines="$$lines$$name: exit $$status"$$'\n'"$$found"; \
	  fi; \
	done; \
	if [ $$result = PASS ]; then head="PASS negative-power-report: the generator stopped on both bad copies as expected"; \
	else head="FAIL negative-power-report: a bad copy did not stop the generator as expected"; fi; \
	printf '%s\n%s' "$$head" "$$lines" > $(POWER_NEGATIVE)/result.txt; cat $(POWER_NEGATIVE)/result.txt; [ $$result = PASS ]
