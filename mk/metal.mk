# -----------------------------------------------------------------------------
# mk/metal.mk: metal-only ECO and its trial on the routed base
# -----------------------------------------------------------------------------

# The trial shows the mode once on the routed base; it is not delivered and not part of
# make signoff
TRIAL := $(B)/trial
TRIAL_JOBS := 4
# Sign-off of the trial's layout: the base revision's limits and period, [frozen]
# against the routed base.
TRIAL_CONFIG := signoff/ddm_trial.toml
# The trial's path is chosen and timed at the fast revision's period, with parasitics
# that sign-off extracted: the probe is sign-off's slack and electrical checks of the
# base layout at that period, as the fast revision's probe (mk/eco.mk), in a folder of
# its own.
TRIAL_PERIOD_CONFIG := signoff/ddm_fast.toml
TRIAL_PERIOD := $(shell sed -n 's/^clk_period *= *"\([0-9.]*\)"/\1/p' $(TRIAL_PERIOD_CONFIG))
TRIAL_PROBE := build/trial_probe
TRIAL_SIGNOFF := build/signoff_trial
TRIAL_CHECKS := frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics
METAL_SCRIPTS := flow/eco/metal.tcl $(ECO_SCRIPTS)

.PHONY: trial trial-probe trial-round1 trial-round2 trial-stream trial-signoff trial-equiv trial-after negative-metal

trial: $(TRIAL)/final.gds $(TRIAL)/trial.signoff $(TRIAL)/after.txt $(TRIAL)/trial.equiv

# Probe: the base layout timed by sign-off at the trial's period. Its verdict does not
# stop the make, since paths under the margin are what it looks for; a run that leaves
# no report or no parasitics of a corner does.
trial-probe: $(TRIAL_PROBE)/report.json

IN_trial_probe := $(B)/base/final.def $(B)/base/final.odb $(TRIAL_PERIOD_CONFIG) $(ECO_SIGNOFF_FILES)
$(STAMPS)/trial_probe: $(B)/base/final.def $(B)/base/final.odb

$(TRIAL_PROBE)/report.json: $(STAMPS)/trial_probe
	@mkdir -p $(TRIAL)/logs
	@echo "== trial: probe of the base layout at $(TRIAL_PERIOD) ns ($(TRIAL_PERIOD_CONFIG))"
	@rm -f $@
	signoff run $(TRIAL_PERIOD_CONFIG) -D variant=base -j $(TRIAL_JOBS) --only slack,electrical --out $(TRIAL_PROBE) > $(TRIAL)/logs/probe.log 2>&1; \
	status=$$?; tail -6 $(TRIAL)/logs/probe.log; \
	if [ $$status -gt 1 ]; then echo "trial: the probe could not run (exit $$status): see $(TRIAL)/logs/probe.log"; exit 1; fi
	@for corner in $(ECO_CORNERS); do \
	  if [ ! -s $(TRIAL_PROBE)/parasitics/$$corner.spef ]; then echo "trial: the probe left no parasitics $(TRIAL_PROBE)/parasitics/$$corner.spef"; exit 1; fi; \
	done
	@test -s $@ || { echo "trial: the probe left no report $@"; exit 1; }

# Round 1: the repeater, from the routed base with the probe's parasitics. It writes
# build/ddm/trial/round1.odb and .def (also as final.odb and .def), its report
# round1.txt and the path it changed (trial_path.txt).
trial-round1: $(TRIAL)/round1.odb

IN_trial_round1 := $(B)/base/final.odb $(STAMPS)/trial_probe flow/eco/metal_trial.tcl $(METAL_SCRIPTS) $(TRIAL_PERIOD_CONFIG)
$(STAMPS)/trial_round1: $(B)/base/final.odb $(TRIAL_PROBE)/report.json

$(TRIAL)/round1.odb $(TRIAL)/round1.def &: $(STAMPS)/trial_round1
	@mkdir -p $(TRIAL)/logs
	@echo "== trial: round 1, a spare repeater"
	@if ! DDM_ECO_START=$(CURDIR)/$(B)/base/final.odb DDM_ECO_PARASITICS=$(CURDIR)/$(TRIAL_PROBE)/parasitics \
	  DDM_METAL_VARIANT=trial DDM_METAL_PERIOD=$(TRIAL_PERIOD) $(PNR) flow/eco/metal_trial.tcl > $(TRIAL)/logs/round1.log 2>&1; then \
	  tail -30 $(TRIAL)/logs/round1.log; echo "trial: round 1 failed: see $(TRIAL)/logs/round1.log"; exit 1; fi
	@grep -E '^  (chosen|spare|path|repeater)|^Routing|^Path|^  (setup|hold on)' $(TRIAL)/round1.txt

# Sign-off's slack and frozen checks of round 1, whose parasitics round 2 reads. Its
# verdict does not stop the make: the hold ends that it fails are what round 2
# repairs; a run that cannot be read, or leaves no parasitics, does.
TRIAL_ROUND1_SIGNOFF := build/signoff_trial_round1

IN_trial_round1_signoff := $(TRIAL)/round1.def $(B)/base/final.def $(TRIAL_CONFIG) $(ECO_SIGNOFF_FILES)
$(STAMPS)/trial_round1_signoff: $(TRIAL)/round1.def

$(TRIAL_ROUND1_SIGNOFF)/report.json: $(STAMPS)/trial_round1_signoff
	@echo "== trial: sign-off of round 1, slack and frozen ($(TRIAL_ROUND1_SIGNOFF))"
	@rm -f $@
	@status=0; signoff run $(TRIAL_CONFIG) -j $(TRIAL_JOBS) --only slack,frozen --out $(TRIAL_ROUND1_SIGNOFF) > $(TRIAL)/logs/round1_signoff.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^ +fail |^SIGNOFF' $(TRIAL)/logs/round1_signoff.log; \
	if [ $$status -gt 1 ]; then echo "trial: the sign-off of round 1 could not run (exit $$status): see $(TRIAL)/logs/round1_signoff.log"; exit 1; fi
	@for corner in $(ECO_CORNERS); do \
	  if [ ! -s $(TRIAL_ROUND1_SIGNOFF)/parasitics/$$corner.spef ]; then echo "trial: no parasitics $(TRIAL_ROUND1_SIGNOFF)/parasitics/$$corner.spef"; exit 1; fi; \
	done
	@test -s $@ || { echo "trial: the sign-off of round 1 left no report $@"; exit 1; }

# Round 2: hold repair by spare chains, from round 1 with its sign-off's parasitics; it
# writes round2.odb and .def, also as final.odb and .def, the trial's layout.
trial-round2: $(TRIAL)/round2.odb

IN_trial_round2 := $(TRIAL)/round1.odb $(STAMPS)/trial_round1_signoff flow/eco/metal_trial_hold.tcl $(METAL_SCRIPTS) $(TRIAL_PERIOD_CONFIG)
$(STAMPS)/trial_round2: $(TRIAL)/round1.odb $(TRIAL_ROUND1_SIGNOFF)/report.json

$(TRIAL)/round2.odb $(TRIAL)/round2.def &: $(STAMPS)/trial_round2
	@echo "== trial: round 2, hold repair by spare chains"
	@if ! DDM_ECO_START=$(CURDIR)/$(TRIAL)/round1.odb DDM_ECO_PARASITICS=$(CURDIR)/$(TRIAL_ROUND1_SIGNOFF)/parasitics \
	  DDM_METAL_VARIANT=trial DDM_METAL_PERIOD=$(TRIAL_PERIOD) $(PNR) flow/eco/metal_trial_hold.tcl > $(TRIAL)/logs/round2.log 2>&1; then \
	  tail -30 $(TRIAL)/logs/round2.log; echo "trial: round 2 failed: see $(TRIAL)/logs/round2.log"; exit 1; fi
	@grep -E '^  (hold|chain)|^Routing|^  (setup|hold on)' $(TRIAL)/round2.txt

$(TRIAL)/final.odb $(TRIAL)/final.def: $(TRIAL)/round2.odb

# Stream, by the base flow's own script
trial-stream: $(TRIAL)/final.gds

IN_trial_stream := $(TRIAL)/round2.odb $(TRIAL)/final.odb flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)
$(STAMPS)/trial_stream: $(TRIAL)/round2.odb

$(TRIAL)/final.gds: $(STAMPS)/trial_stream
	@echo "== trial: stream"
	@if ! DDM_VARIANT=trial $(PNR) flow/stream.tcl > $(TRIAL)/logs/stream.log 2>&1; then \
	  tail -20 $(TRIAL)/logs/stream.log; echo "trial: stream failed: see $(TRIAL)/logs/stream.log"; exit 1; fi
	@test $@ -nt $(TRIAL)/final.odb || { echo "trial: $@ is older than final.odb"; exit 1; }

# Sign-off of the trial's layout: the run, whose verdict the next target reads, so that
# its parasitics serve the timing of the path even where a check fails
trial-signoff: $(TRIAL)/trial.signoff

IN_trial_signoff := $(TRIAL)/final.def $(TRIAL)/final.gds $(B)/base/final.def $(B)/1_synth.v $(TRIAL_CONFIG) $(ECO_SIGNOFF_FILES)
$(STAMPS)/trial_signoff: $(TRIAL)/final.def $(TRIAL)/final.gds

$(TRIAL_SIGNOFF)/report.json: $(STAMPS)/trial_signoff
	@echo "== trial: sign-off, $(TRIAL_CHECKS) ($(TRIAL_SIGNOFF))"
	@rm -f $@ $(TRIAL)/signoff.status
	@status=0; signoff run $(TRIAL_CONFIG) -j $(TRIAL_JOBS) --only $(TRIAL_CHECKS) --out $(TRIAL_SIGNOFF) > $(TRIAL)/logs/signoff.log 2>&1 || status=$$?; \
	echo $$status > $(TRIAL)/signoff.status; grep -E '^(PASS|FAIL) |^ +fail |^figures|^SIGNOFF' $(TRIAL)/logs/signoff.log; \
	if [ $$status -gt 1 ]; then echo "trial: sign-off could not run (exit $$status): see $(TRIAL)/logs/signoff.log"; exit 1; fi
	@test -s $@ || { echo "trial: sign-off left no report $@"; exit 1; }

$(TRIAL)/trial.signoff: $(TRIAL_SIGNOFF)/report.json
	@if [ "$$(cat $(TRIAL)/signoff.status)" != 0 ]; then tail -3 $(TRIAL)/logs/signoff.log; echo "trial: sign-off failed: see $(TRIAL)/logs/signoff.log"; exit 1; fi
	tail -8 $(TRIAL)/logs/signoff.log > $@

# The trial's path at the trial's period, before (the base with the probe's parasitics)
# and after (the trial with its sign-off's parasitics)
trial-after: $(TRIAL)/after.txt

IN_trial_after := $(TRIAL)/final.odb $(STAMPS)/trial_signoff $(STAMPS)/trial_probe flow/eco/metal_after.tcl $(METAL_SCRIPTS)
$(STAMPS)/trial_after: $(TRIAL)/final.odb $(TRIAL_SIGNOFF)/report.json $(TRIAL_PROBE)/report.json

$(TRIAL)/after.txt: $(STAMPS)/trial_after
	@echo "== trial: the path at $(TRIAL_PERIOD) ns with sign-off's parasitics"
	@for case in "before $(B)/base/final.odb $(TRIAL_PROBE) through" "after $(TRIAL)/final.odb $(TRIAL_SIGNOFF) spare"; do \
	  set -- $$case; \
	  if ! DDM_ECO_START=$(CURDIR)/$$2 DDM_ECO_PARASITICS=$(CURDIR)/$$3/parasitics DDM_METAL_VARIANT=trial DDM_METAL_PERIOD=$(TRIAL_PERIOD) \
	    DDM_METAL_THROUGH=$$4 DDM_REPORT=$(TRIAL)/path_$$1.txt $(PNR) flow/eco/metal_after.tcl > $(TRIAL)/logs/path_$$1.log 2>&1; then \
	    tail -20 $(TRIAL)/logs/path_$$1.log; echo "trial: timing of the path $$1 failed: see $(TRIAL)/logs/path_$$1.log"; exit 1; fi; \
	done
	cat $(TRIAL)/path_before.txt $(TRIAL)/path_after.txt > $@
	@cat $@

# The project's own equivalence of the trial's database with the synthesized netlist
trial-equiv: $(TRIAL)/trial.equiv

IN_trial_equiv := $(TRIAL)/final.odb $(B)/1_synth.v tools/equiv/run.tcl tools/equiv/netlist.yaml tools/equiv/rtl.yaml
$(STAMPS)/trial_equiv: $(TRIAL)/final.odb

$(TRIAL)/trial.equiv: $(STAMPS)/trial_equiv
	@echo "== trial: equivalence (build/equiv/trial)"
	@if ! $(EQUIV) $(TRIAL)/final.odb --golden $(B)/1_synth.v --name trial --threads $(TRIAL_JOBS) > $(TRIAL)/logs/equiv.log 2>&1; then \
	  tail -25 $(TRIAL)/logs/equiv.log; echo "trial: not proved equivalent: see build/equiv/trial/result.txt"; exit 1; fi
	cp build/equiv/trial/result.txt $@

# Negative test of the mode's refusal: the trial's driver resized, and a new buffer
# after it, each inside the metal-only mode. Passes only if both runs stop with the
# refusal and leave no database. Result: build/own/negative/metal.txt.
negative-metal: $(TRIAL_PROBE)/report.json $(B)/base/final.odb
	@mkdir -p build/own/negative
	@rm -f build/own/negative/metal.txt
	@result=PASS; lines=""; \
	for kind in resize add; do \
	  folder=$(B)/metal_negative_$$kind; mkdir -p $$folder; rm -f $$folder/final.odb $$folder/final.def $$folder/negative_$$kind.odb; \
	  DDM_ECO_START=$(CURDIR)/$(B)/base/final.odb DDM_ECO_PARASITICS=$(CURDIR)/$(TRIAL_PROBE)/parasitics \
	    DDM_METAL_VARIANT=metal_negative_$$kind DDM_METAL_PERIOD=$(TRIAL_PERIOD) DDM_METAL_NEGATIVE=$$kind \
	    $(PNR) flow/eco/metal_negative.tcl > $$folder/run.log 2>&1; status=$$?; \
	  edit=$$(grep -m1 -o 'metal: \(resized\|added\) .*' $$folder/run.log); \
	  line=$$(grep -m1 -o 'metal: refused .*' $$folder/run.log); \
	  if [ $$status -eq 0 ] || [ -z "$$line" ] || [ -z "$$edit" ] || [ -e $$folder/final.odb ] || [ -e $$folder/negative_$$kind.odb ]; then \
	    result=FAIL; line="no refusal (exit $$status; see $$folder/run.log)"; fi; \
	  lines="$$lines$$kind: $$edit -> exit $$status, $$line"$$'\n'; \
	done; \
	if [ $$result = PASS ]; then head="PASS negative-metal: the metal-only mode refused both edits and wrote no database"; \
	else head="FAIL negative-metal: an edit that changes a cell was not refused"; fi; \
	printf '%s\n%s' "$$head" "$$lines" > build/own/negative/metal.txt; cat build/own/negative/metal.txt; [ $$result = PASS ]
