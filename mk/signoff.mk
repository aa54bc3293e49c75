# ---------------------------------------------------------------------------------
# mk/signoff.mk: the three revisions built, signed off and checked
# ---------------------------------------------------------------------------------

SIGNOFF_JOBS := 7
# In make signoff the whole sign-offs run one at a time, base, eco, fast: each waits for
# the one before (SIGNOFF_SERIAL=1), while the rounds of eco and fast run beside them.
SIGNOFF_SERIAL :=
SIGNOFF_RECORD := $(if $(RECORD),--record)
SIGNOFF_SUMMARY := build/signoff_summary.txt

OWN_CHECKS := test-reset-rtl equiv-cts check-placed check-floorplan \
  test-scan-base test-reset-base check-clocks-base \
  test-scan-eco test-reset-eco check-clocks-eco \
  test-scan-fast test-reset-fast check-clocks-fast report-resets
OWN_NEGATIVE := negative-scan negative-reset negative-clocks negative-floorplan negative-placed negative-equiv

.PHONY: signoff signoff-runs signoff-base signoff-eco signoff-fast own-checks own-negative

# Order: the base flow; then the base's whole sign-off, beside it the rounds of eco and
# fast, then the whole sign-offs of eco and of fast, one at a time; then the own checks,
# their negative tests and the reset report. Every step runs to its end, so that one run
# reports every miss; the summary decides.
signoff:
	$(MAKE) flow
	-$(MAKE) -j 3 signoff-runs SIGNOFF_SERIAL=1
	-$(MAKE) -k own-checks
	-$(MAKE) -k own-negative
	python3 tests/signoff_summary.py --pending signoff/pending --own $(OWN_CHECKS) --negative $(OWN_NEGATIVE) \
	  --out $(SIGNOFF_SUMMARY) --excerpt runs/signoff_summary.txt --excerpt-dir runs

signoff-runs: build/signoff_base/report.json build/signoff_eco/report.json build/signoff_fast/report.json

signoff-base: build/signoff_base/report.json
signoff-eco: build/signoff_eco/report.json
signoff-fast: build/signoff_fast/report.json

# A sign-off run's verdict is read by the summary; the run's exit status is kept in
# status.txt beside its report, so that a failed run stops nothing here.
build/signoff_base/report.json: $(FINAL)/final.gds $(FINAL)/final.def signoff/ddm.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE
	@mkdir -p build/logs
	@echo "== sign-off of the base revision (build/signoff_base, log build/logs/signoff_base.log)"
	@status=0; signoff run signoff/ddm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_base > build/logs/signoff_base.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_base.status; tail -1 build/logs/signoff_base.log

build/signoff_eco/report.json: $(ECO)/final.gds signoff/ddm_eco.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE \
  $(if $(SIGNOFF_SERIAL),| build/signoff_base/report.json)
	@mkdir -p build/logs
	@echo "== sign-off of the eco revision (build/signoff_eco, log build/logs/signoff_eco.log)"
	@status=0; signoff run signoff/ddm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_eco > build/logs/signoff_eco.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_eco.status; tail -1 build/logs/signoff_eco.log

build/signoff_fast/report.json: $(FAST)/final.gds signoff/ddm_fast.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE \
  $(if $(SIGNOFF_SERIAL),| build/signoff_eco/report.json)
	@mkdir -p build/logs
	@echo "== sign-off of the fast revision (build/signoff_fast, log build/logs/signoff_fast.log)"
	@status=0; signoff run signoff/ddm_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_fast > build/logs/signoff_fast.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_fast.status; tail -1 build/logs/signoff_fast.log

own-checks: $(OWN_CHECKS)

own-negative: $(OWN_NEGATIVE)
