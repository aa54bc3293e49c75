# ---------------------------------------------------------------------------------
# mk/signoff.mk: both revisions built, signed off and checked
# ---------------------------------------------------------------------------------

SIGNOFF_JOBS := 7
SIGNOFF_RECORD := $(if $(RECORD),--record)
SIGNOFF_SUMMARY := build/signoff_summary.txt

OWN_CHECKS := test-reset-rtl equiv-cts check-placed check-floorplan \
  test-scan-base test-reset-base check-clocks-base \
  test-scan-eco test-reset-eco check-clocks-eco
OWN_NEGATIVE := negative-scan negative-reset negative-clocks negative-floorplan negative-placed negative-equiv

.PHONY: signoff signoff-runs signoff-base signoff-eco own-checks own-negative

# Order: the base flow; then, side by side, the base's sign-off and the eco rounds
# followed by the eco's sign-off; then the own checks and their negative tests. Every
# step runs to its end, so that one run reports every miss; the summary decides.
signoff:
	$(MAKE) flow
	-$(MAKE) -j 2 signoff-runs
	-$(MAKE) -k own-checks
	-$(MAKE) -k own-negative
	python3 tests/signoff_summary.py --pending signoff/pending --own $(OWN_CHECKS) --negative $(OWN_NEGATIVE) \
	  --out $(SIGNOFF_SUMMARY) --excerpt runs/signoff_summary.txt --excerpt-dir runs

signoff-runs: build/signoff_base/report.json build/signoff_eco/report.json

signoff-base: build/signoff_base/report.json
signoff-eco: build/signoff_eco/report.json

# A sign-off run's verdict is read by the summary; the run's exit status is kept in
# status.txt beside its report, so that a failed run stops nothing here.
build/signoff_base/report.json: $(FINAL)/final.gds $(FINAL)/final.def signoff/ddm.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE
	@mkdir -p build/logs
	@echo "== sign-off of the base revision (build/signoff_base, log build/logs/signoff_base.log)"
	@status=0; signoff run signoff/ddm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_base > build/logs/signoff_base.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_base.status; tail -1 build/logs/signoff_base.log

build/signoff_eco/report.json: $(ECO)/final.gds signoff/ddm_eco.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE
	@mkdir -p build/logs
	@echo "== sign-off of the eco revision (build/signoff_eco, log build/logs/signoff_eco.log)"
	@status=0; signoff run signoff/ddm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_eco > build/logs/signoff_eco.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_eco.status; tail -1 build/logs/signoff_eco.log

own-checks: $(OWN_CHECKS)

own-negative: $(OWN_NEGATIVE)
