# ---------------------------------------------------------------------------------
# mk/signoff.mk: the three revisions built, signed off and checked
# ---------------------------------------------------------------------------------

SIGNOFF_JOBS := 7
# Jobs of the ECO rounds in make signoff: the rounds of eco and of fast side by side.
SIGNOFF_ROUND_JOBS := 2
# make signoff runs the whole sign-offs one at a time, base, eco, fast, each by a make
# of its own. make -j signoff-runs SIGNOFF_SERIAL=1 keeps that order too: each waits for
# the one before.
SIGNOFF_SERIAL :=
SIGNOFF_RECORD := $(if $(RECORD),--record)
# make signoff RELEASE=1: the whole sign-offs run with the release bars (nothing open)
SIGNOFF_RELEASE := $(if $(RELEASE),--release)
SIGNOFF_SUMMARY := build/signoff_summary.txt

OWN_CHECKS := test-reset-rtl equiv-cts check-placed check-floorplan \
  test-scan-base test-reset-base check-clocks-base \
  test-scan-eco test-reset-eco check-clocks-eco \
  test-scan-fast test-reset-fast check-clocks-fast report-resets
OWN_NEGATIVE := negative-scan negative-reset negative-clocks negative-floorplan negative-placed negative-equiv negative-equiv-spare negative-equiv-spare-gate negative-equiv-unpaired negative-reset-spare negative-metal

.PHONY: signoff signoff-runs signoff-base signoff-eco signoff-fast own-checks own-negative

# Order: the base flow; the rounds of eco and fast, side by side; the views of the
# three revisions (make views, with their own checks); then the whole sign-offs of base,
# eco and fast, one at a time, each after its revision's views, which its rebuilt check
# compares with the committed ones in views/; then the own checks, their negative tests
# and the reset report. Every step runs to its end, so that one run reports every miss;
# the summary decides. A sign-off whose layout or views could not be built leaves no
# verdict, which the summary counts as a miss: the logs of an earlier run are removed
# first, so that none of their verdicts is read. make signoff never writes views/.
# The views' rules name the layouts by absolute path and build no layout, so the rounds
# and the views run in makes of their own, after the layouts they read.
signoff:
	rm -f $(foreach rev,base eco fast,build/logs/signoff_$(rev).log build/logs/signoff_$(rev).status)
	$(MAKE) flow
	-$(MAKE) -k -j $(SIGNOFF_ROUND_JOBS) $(ECO)/final.gds $(FAST)/final.gds
	-$(MAKE) -k views
	-$(MAKE) signoff-base
	-$(MAKE) signoff-eco
	-$(MAKE) signoff-fast
	-$(MAKE) -k own-checks
	-$(MAKE) -k own-negative
	python3 tests/signoff_summary.py --pending signoff/pending --own $(OWN_CHECKS) --negative $(OWN_NEGATIVE) \
	  --out $(SIGNOFF_SUMMARY) --excerpt runs/signoff_summary.txt --excerpt-dir runs

signoff-runs: build/signoff_base/report.json build/signoff_eco/report.json build/signoff_fast/report.json

signoff-base: build/signoff_base/report.json
signoff-eco: build/signoff_eco/report.json
signoff-fast: build/signoff_fast/report.json

# A sign-off run's verdict is read by the summary; the run's exit status is kept in
# status.txt beside its report, so that a failed run stops nothing here. Each run needs
# its revision's built views (mk/views.mk), which its rebuilt check reads.
build/signoff_base/report.json: $(FINAL)/final.gds $(FINAL)/final.def signoff/ddm.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE \
  $(call views_committed_files,base)
	@mkdir -p build/logs
	@echo "== sign-off of the base revision (build/signoff_base, log build/logs/signoff_base.log)"
	@status=0; signoff run signoff/ddm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff_base > build/logs/signoff_base.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_base.status; tail -1 build/logs/signoff_base.log

build/signoff_eco/report.json: $(ECO)/final.gds signoff/ddm_eco.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE \
  $(call views_committed_files,eco) \
  $(if $(SIGNOFF_SERIAL),| build/signoff_base/report.json)
	@mkdir -p build/logs
	@echo "== sign-off of the eco revision (build/signoff_eco, log build/logs/signoff_eco.log)"
	@status=0; signoff run signoff/ddm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff_eco > build/logs/signoff_eco.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_eco.status; tail -1 build/logs/signoff_eco.log

build/signoff_fast/report.json: $(FAST)/final.gds signoff/ddm_fast.toml signoff/common.toml signoff/ddm.limits.toml signoff/pending FORCE \
  $(call views_committed_files,fast) \
  $(if $(SIGNOFF_SERIAL),| build/signoff_eco/report.json)
	@mkdir -p build/logs
	@echo "== sign-off of the fast revision (build/signoff_fast, log build/logs/signoff_fast.log)"
	@status=0; signoff run signoff/ddm_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff_fast > build/logs/signoff_fast.log 2>&1 || status=$$?; \
	echo $$status > build/logs/signoff_fast.status; tail -1 build/logs/signoff_fast.log

own-checks: $(OWN_CHECKS)

own-negative: $(OWN_NEGATIVE)
