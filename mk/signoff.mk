# ---------------------------------------------------------------------------------
# mk/signoff.mk: the eight revisions built, signed off and checked
# ---------------------------------------------------------------------------------

SIGNOFF_JOBS := 7
# Jobs of the ECO rounds in make signoff: the rounds of eco and of fast side by side.
SIGNOFF_ROUND_JOBS := 2
# make signoff runs the whole sign-offs one at a time, base, eco, fast, base_m1, eco_m1,
# fast_m1, ddm64_base, ddm64_eco, each by a make of its own. make -j signoff-runs
# SIGNOFF_SERIAL=1 keeps that order too: each waits for the one before.
SIGNOFF_SERIAL :=
SIGNOFF_RECORD := $(if $(RECORD),--record)
# make signoff RELEASE=1: the whole sign-offs run with the release bars (nothing open)
SIGNOFF_RELEASE := $(if $(RELEASE),--release)
SIGNOFF_SUMMARY := build/signoff_summary.txt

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
  report-resets-ddm64
OWN_NEGATIVE := negative-scan negative-reset negative-clocks negative-floorplan negative-placed negative-equiv negative-equiv-spare \
  negative-equiv-spare-gate negative-equiv-unpaired negative-reset-spare negative-metal negative-synth-sha256 \
  negative-equiv-m1-unlisted negative-equiv-m1-golden negative-placed-m1 negative-masks negative-m1-scd negative-m1-timing \
  negative-equiv-ddm64 negative-placed-ddm64 negative-floorplan-ddm64 negative-scan-ddm64 negative-reset-ddm64 \
  negative-reset-spare-ddm64 negative-clocks-ddm64 negative-reset-length

# The eight revisions: the first stepping's base, eco and fast; stepping m1's three,
# each made from its start's routed database by the metal-only change (mk/m1.mk); the
# 64-lag derivative's base and eco (make PRODUCT=ddm64 flow, make PRODUCT=ddm64 eco).
SIGNOFF_REVISIONS := base eco fast base_m1 eco_m1 fast_m1 ddm64_base ddm64_eco
SIGNOFF_CONFIG_base := signoff/ddm.toml
SIGNOFF_CONFIG_eco := signoff/ddm_eco.toml
SIGNOFF_CONFIG_fast := signoff/ddm_fast.toml
SIGNOFF_CONFIG_base_m1 := signoff/ddm_base_m1.toml
SIGNOFF_CONFIG_eco_m1 := signoff/ddm_eco_m1.toml
SIGNOFF_CONFIG_fast_m1 := signoff/ddm_fast_m1.toml
SIGNOFF_CONFIG_ddm64_base := signoff/ddm64.toml
SIGNOFF_CONFIG_ddm64_eco := signoff/ddm64_eco.toml
# The revision run before each, for make -j signoff-runs SIGNOFF_SERIAL=1
SIGNOFF_AFTER_eco := base
SIGNOFF_AFTER_fast := eco
SIGNOFF_AFTER_base_m1 := fast
SIGNOFF_AFTER_eco_m1 := base_m1
SIGNOFF_AFTER_fast_m1 := eco_m1
SIGNOFF_AFTER_ddm64_base := fast_m1
SIGNOFF_AFTER_ddm64_eco := ddm64_base
# Shared files, and the limits and feed points of the revision's product
SIGNOFF_FILES := signoff/common.toml signoff/pending
signoff_product_files = signoff/$(call views_product,$(1)).limits.toml signoff/$(call views_product,$(1))_supply.toml

# The derivative's layouts, by absolute path: no rule of this make builds them
DDM64_BASE := $(CURDIR)/build/ddm64/base
DDM64_ECO := $(CURDIR)/build/ddm64/eco

.PHONY: signoff signoff-runs own-checks own-negative $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# Order: the base flow; the rounds of eco and fast, side by side; the metal-only changes
# of stepping m1 on base, eco and fast (after the rounds, since fast_m1 starts from the
# fast revision); the derivative's flow and its eco round, in makes with PRODUCT=ddm64;
# the views of the eight revisions (make views, with their own checks); then the whole
# sign-offs, one at a time, each after its revision's views, which its rebuilt check
# compares with the committed ones in views/; then the own checks of both products, their
# negative tests, the views' negative tests of both products and the reset reports. Every
# step after ddm's flow runs to its end, so that one run reports every miss; the summary
# decides, and counts the views' checks of each revision as results. A sign-off whose
# layout or views could not be built leaves no verdict, which the summary counts as a
# miss: the logs of an earlier run are removed first, so that none of their verdicts is
# read. make signoff never writes views/. The views' rules name the layouts by absolute
# path and build no layout, so the rounds, the changes and the views run in makes of
# their own, after the layouts they read.
signoff:
	rm -f $(foreach rev,$(SIGNOFF_REVISIONS),build/logs/signoff_$(rev).log build/logs/signoff_$(rev).status)
	rm -f $(foreach rev,$(VIEWS_REVISIONS),build/views/$(rev)/checks.txt) $(foreach folder,$(VIEWS_NEGATIVE),build/views/$(folder)/result.txt)
	$(MAKE) flow
	-$(MAKE) -k -j $(SIGNOFF_ROUND_JOBS) $(ECO)/final.gds $(FAST)/final.gds
	-$(MAKE) -k m1
	-$(MAKE) -k PRODUCT=ddm64 flow
	-$(MAKE) -k PRODUCT=ddm64 build/ddm64/eco/final.gds
	-$(MAKE) -k views
	-$(foreach rev,$(SIGNOFF_REVISIONS),$(MAKE) signoff-$(rev);)
	-$(MAKE) -k own-checks
	-$(MAKE) -k own-negative
	-$(MAKE) views-negative
	-$(MAKE) views-negative-ddm64
	python3 tests/signoff_summary.py --pending signoff/pending --revisions $(SIGNOFF_REVISIONS) \
	  --views $(VIEWS_REVISIONS) --views-negative $(VIEWS_NEGATIVE) --own $(OWN_CHECKS) --negative $(OWN_NEGATIVE) \
	  --out $(SIGNOFF_SUMMARY) --excerpt runs/signoff_summary.txt --excerpt-dir runs

signoff-runs: $(foreach rev,$(SIGNOFF_REVISIONS),build/signoff_$(rev)/report.json)

# A sign-off run's verdict is read by the summary; the run's exit status is kept in
# status.txt beside its report, so that a failed run stops nothing here. Each run needs
# its revision's layout and built views (mk/views.mk), which its rebuilt check reads.
# $(1) revision, $(2) its layout
define signoff_rule
signoff-$(1): build/signoff_$(1)/report.json

build/signoff_$(1)/report.json: $(2) $$(SIGNOFF_CONFIG_$(1)) $$(SIGNOFF_FILES) $$(call signoff_product_files,$(1)) FORCE \
  $$(call views_committed_files,$(1)) \
  $$(if $$(and $$(SIGNOFF_SERIAL),$$(SIGNOFF_AFTER_$(1))),| build/signoff_$$(SIGNOFF_AFTER_$(1))/report.json)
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

own-checks: $(OWN_CHECKS)

own-negative: $(OWN_NEGATIVE)
