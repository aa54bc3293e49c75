# -----------------------------------------------------------------------------
# mk/m1.mk: stepping m1, its reference netlist, change and checks
# -----------------------------------------------------------------------------

M1B := build/ddm_m1
M1_STAMPS := $(M1B)/stamps
DESIGN_M1_JSON := design_m1.json

IN_synth_m1 := $(DESIGN_M1_JSON) $(RTL_FILES) tools/synth.tcl flow/unit_counts.tcl flow/design_files.tcl $(COMMON) constraints/ddm_func.sdc /opt/signoff/sdc.tcl

.PHONY: synth-m1

synth-m1: $(M1B)/1_synth.v

$(M1_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(IN_synth_m1) -- $(TOOLS)

# The m1 reference netlist: the RTL with DDM_M1, by the script and settings of
# build/ddm/1_synth.v
$(M1B)/1_synth.v: $(M1_STAMPS)/synth
	@mkdir -p $(M1B)/logs $(M1B)/reports $(M1B)/times
	tclsh flow/design_files.tcl $(DESIGN_M1_JSON) files > $(M1B)/rtl_files.txt
	tclsh flow/design_files.tcl $(DESIGN_M1_JSON) defines > $(M1B)/defines.txt
	@echo "== synth m1"
	@start=$$(date +%s); \
	if ! DDM_BUILD=$(CURDIR)/$(M1B) DDM_REPORTS=$(CURDIR)/$(M1B)/reports $(SYNTH) tools/synth.tcl $(M1B)/rtl_files.txt $@ $(M1B)/defines.txt > $(M1B)/logs/synth.log 2>&1; then tail -30 $(M1B)/logs/synth.log; echo "synth m1 failed: see $(M1B)/logs/synth.log"; exit 1; fi; \
	echo "synth $$(( $$(date +%s) - start ))" > $(M1B)/times/synth

# -----------------------------------------------------------------------------
# Stepping m1 in the metal layers alone (doc/eco.rst, section 11)
# -----------------------------------------------------------------------------
# The difference of the two reference netlists (flow/eco/m1_diff.tcl), then one change
# script, flow/eco/m1_change.tcl, in the metal-only mode of flow/eco/metal.tcl on each
# start database: base -> build/ddm/base_m1, eco -> build/ddm/eco_m1, fast ->
# build/ddm/fast_m1. Each stage has its content stamp; a new start database (the fast
# revision's next round, say) makes its m1 revision again.

M1_REVS := base eco fast
M1_JOBS := 4
M1_DIFF := $(M1B)/m1_diff.txt
M1_NETLISTS := $(B)/1_synth.v $(M1B)/1_synth.v
M1_SCRIPTS := flow/eco/m1_change.tcl flow/eco/m1_logic.tcl $(METAL_SCRIPTS)
# Checks of a revision's --only sign-off (its --out folder is build/m1probe_REV)
M1_CHECKS := frozen,slack,electrical,routing,antenna,equiv,structure,placement

# Each start: its database and the folder of sign-off's parasitics of it (the base's
# from the eco probe, sign-off's extraction of the base layout; eco's and fast's from
# their last round's sign-off). The stage's stamp holds the content of both, so a new
# round of the start makes its m1 revision again; the m1 rules name no rule of the
# start's own chain as a prerequisite, and build no start.
M1_SPEF_base := $(ECO_PROBE_eco)/parasitics
M1_SPEF_eco := build/signoff_eco_round$(lastword $(ECO_ROUNDS_eco))/parasitics
M1_SPEF_fast := build/signoff_fast_round$(lastword $(ECO_ROUNDS_fast))/parasitics

.PHONY: m1 m1-diff negative-m1-scd negative-m1-timing $(foreach rev,$(M1_REVS),m1-$(rev) m1-check-$(rev) m1-timing-$(rev))

m1: $(foreach rev,$(M1_REVS),m1-$(rev))

# The registers whose function the define DDM_M1 changes, by simulation of the two
# reference netlists; fails unless they are the ones that the change edits
m1-diff: $(M1_DIFF)

IN_m1_diff := $(M1_NETLISTS) flow/eco/m1_diff.tcl flow/eco/m1_logic.tcl $(COMMON) flow/common.tcl tools/pnr.tcl

# Both reference netlists are made first: the m1 one by its own rule above
$(STAMPS)/m1_diff: $(M1_NETLISTS)

$(M1_DIFF): $(STAMPS)/m1_diff
	@mkdir -p $(M1B)/logs
	@echo "== m1: difference of the reference netlists"
	@if ! DDM_M1_BASE_NETLIST=$(B)/1_synth.v DDM_M1_NETLIST=$(M1B)/1_synth.v DDM_REPORT=$(CURDIR)/$@.tmp \
	  $(PNR) flow/eco/m1_diff.tcl > $(M1B)/logs/m1_diff.log 2>&1; then \
	  tail -8 $(M1B)/logs/m1_diff.log; rm -f $@.tmp; echo "m1: see $(M1B)/logs/m1_diff.log"; exit 1; fi
	@mv $@.tmp $@
	@grep -E '^(differ|in stepping|PASS|FAIL)' $@

# Rules of one m1 revision: $(1) start revision (base, eco, fast)
define m1_rules
M1_CONFIG_$(1) := signoff/ddm_$(1)_m1.toml
M1_PERIOD_$(1) = $$(shell sed -n 's/^clk_period *= *"\([0-9.]*\)"/\1/p' signoff/ddm_$(1)_m1.toml)

m1-$(1): $(B)/$(1)_m1/final.gds

IN_m1_$(1) := $(B)/$(1)/final.odb $$(foreach corner,$(ECO_CORNERS),$$(M1_SPEF_$(1))/$$(corner).spef) $(M1_DIFF) $(M1_NETLISTS) $(M1_SCRIPTS) signoff/ddm_$(1)_m1.toml
$(STAMPS)/m1_$(1): $(M1_DIFF)

$(B)/$(1)_m1/m1_change.odb $(B)/$(1)_m1/final.odb $(B)/$(1)_m1/final.def $(B)/$(1)_m1/m1_spares.txt $(B)/$(1)_m1/m1_pairing.txt &: $(STAMPS)/m1_$(1)
	@mkdir -p $(B)/$(1)_m1/logs
	@echo "== m1: change of $(1) ($(B)/$(1)/final.odb) into $(1)_m1 at $$(M1_PERIOD_$(1)) ns"
	@rm -f $(B)/$(1)_m1/m1_spares.txt $(B)/$(1)_m1/m1_pairing.txt
	@if ! DDM_ECO_START=$(CURDIR)/$(B)/$(1)/final.odb DDM_ECO_PARASITICS=$(CURDIR)/$$(M1_SPEF_$(1)) \
	  DDM_METAL_VARIANT=$(1)_m1 DDM_METAL_PERIOD=$$(M1_PERIOD_$(1)) \
	  DDM_M1_BASE_NETLIST=$(B)/1_synth.v DDM_M1_NETLIST=$(M1B)/1_synth.v \
	  $(PNR) flow/eco/m1_change.tcl > $(B)/$(1)_m1/logs/m1_change.log 2>&1; then \
	  tail -30 $(B)/$(1)_m1/logs/m1_change.log; echo "m1: the change of $(1) failed: see $(B)/$(1)_m1/logs/m1_change.log"; exit 1; fi
	@grep -E '^(Wire added|  (setup|hold) |Clocks|Routing)' $(B)/$(1)_m1/m1_change.txt

IN_m1_$(1)_stream := $(B)/$(1)_m1/final.odb flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)
$(STAMPS)/m1_$(1)_stream: $(B)/$(1)_m1/final.odb

$(B)/$(1)_m1/final.gds: $(STAMPS)/m1_$(1)_stream
	@echo "== m1: stream of $(1)_m1"
	@if ! DDM_VARIANT=$(1)_m1 $(PNR) flow/stream.tcl > $(B)/$(1)_m1/logs/stream.log 2>&1; then \
	  tail -20 $(B)/$(1)_m1/logs/stream.log; echo "m1: stream of $(1)_m1 failed: see $(B)/$(1)_m1/logs/stream.log"; exit 1; fi
	@test $$@ -nt $(B)/$(1)_m1/final.odb || { echo "m1: $$@ is older than final.odb"; exit 1; }

# Sign-off subsets of the revision (not a whole sign-off), in build/m1probe_$(1)
m1-check-$(1): $(B)/$(1)_m1/final.gds $(B)/$(1)_m1/final.def
	@mkdir -p $(B)/$(1)_m1/logs
	@echo "== m1: sign-off of $(1)_m1, $(M1_CHECKS) (build/m1probe_$(1))"
	@status=0; signoff run signoff/ddm_$(1)_m1.toml --only $(M1_CHECKS) -j $(M1_JOBS) --out build/m1probe_$(1) \
	  > $(B)/$(1)_m1/logs/m1probe.log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL|SKIP|ERROR) |^ +fail |^SIGNOFF' $(B)/$(1)_m1/logs/m1probe.log; exit $$$$status

# clk against the start (within 2 % of the period) and the changed pclk paths against
# the APB budgets, with sign-off's parasitics (those of m1-check-$(1))
m1-timing-$(1): $(B)/$(1)_m1/m1_timing.txt

$(B)/$(1)_m1/m1_timing.txt: $(B)/$(1)_m1/final.odb build/m1probe_$(1)/report.json flow/eco/m1_timing.tcl
	@echo "== m1: timing of $(1)_m1 against $(1), sign-off's parasitics"
	@if ! DDM_M1_START=$(B)/$(1)/final.odb DDM_M1_START_PARASITICS=$$(M1_SPEF_$(1)) \
	  DDM_M1_ODB=$(B)/$(1)_m1/final.odb DDM_M1_PARASITICS=build/m1probe_$(1)/parasitics \
	  DDM_METAL_VARIANT=$(1)_m1 DDM_METAL_PERIOD=$$(M1_PERIOD_$(1)) DDM_REPORT=$(CURDIR)/$(B)/$(1)_m1/start_clocks.txt DDM_M1_CLOCKS_ONLY=1 \
	  $(PNR) flow/eco/m1_timing.tcl > $(B)/$(1)_m1/logs/m1_timing_start.log 2>&1; then \
	  tail -12 $(B)/$(1)_m1/logs/m1_timing_start.log; echo "m1: see $(B)/$(1)_m1/logs/m1_timing_start.log"; exit 1; fi
	@if ! DDM_M1_START=$(B)/$(1)/final.odb DDM_M1_START_PARASITICS=$$(M1_SPEF_$(1)) \
	  DDM_M1_ODB=$(B)/$(1)_m1/final.odb DDM_M1_PARASITICS=build/m1probe_$(1)/parasitics \
	  DDM_METAL_VARIANT=$(1)_m1 DDM_METAL_PERIOD=$$(M1_PERIOD_$(1)) DDM_REPORT=$(CURDIR)/$$@.tmp \
	  DDM_M1_START_CLOCKS=$(CURDIR)/$(B)/$(1)_m1/start_clocks.txt \
	  $(PNR) flow/eco/m1_timing.tcl > $(B)/$(1)_m1/logs/m1_timing.log 2>&1; then \
	  tail -12 $(B)/$(1)_m1/logs/m1_timing.log; rm -f $$@.tmp; echo "m1: see $(B)/$(1)_m1/logs/m1_timing.log"; exit 1; fi
	@mv $$@.tmp $$@
	@cat $$@
endef

$(foreach rev,$(M1_REVS),$(eval $(call m1_rules,$(rev))))

# Negative test of DR-20: the change on the base with the used spare flip-flop's SCD
# moved as well, inside the metal-only mode. Passes only if the run stops with the
# refusal and leaves no database. Result: build/own/negative/m1-scd.txt.
negative-m1-scd: $(M1_DIFF)
	@mkdir -p build/own/negative $(B)/m1_negative_scd
	@rm -f build/own/negative/m1-scd.txt $(B)/m1_negative_scd/final.odb $(B)/m1_negative_scd/final.def $(B)/m1_negative_scd/negative_scd.odb
	@DDM_ECO_START=$(CURDIR)/$(B)/base/final.odb DDM_ECO_PARASITICS=$(CURDIR)/$(M1_SPEF_base) \
	  DDM_METAL_VARIANT=m1_negative_scd DDM_METAL_PERIOD=$(M1_PERIOD_base) \
	  DDM_M1_BASE_NETLIST=$(B)/1_synth.v DDM_M1_NETLIST=$(M1B)/1_synth.v \
	  $(PNR) flow/eco/m1_negative.tcl > $(B)/m1_negative_scd/run.log 2>&1; status=$$?; \
	edit=$$(grep -m1 -o 'm1: moved .*' $(B)/m1_negative_scd/run.log); \
	line=$$(grep -m1 -o 'metal: refused .*' $(B)/m1_negative_scd/run.log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ] && [ -n "$$edit" ] && [ ! -e $(B)/m1_negative_scd/final.odb ] && [ ! -e $(B)/m1_negative_scd/negative_scd.odb ]; then \
	  printf 'PASS negative-m1-scd: the metal-only mode refused a moved scan input of the used spare flip-flop and wrote no database\n%s -> exit %s, %s\n' "$$edit" "$$status" "$$line" > build/own/negative/m1-scd.txt; \
	else \
	  printf 'FAIL negative-m1-scd: a moved scan input of the used spare flip-flop was not refused (exit %s; see %s)\n' "$$status" "$(B)/m1_negative_scd/run.log" > build/own/negative/m1-scd.txt; fi; \
	cat build/own/negative/m1-scd.txt; grep -q '^PASS' build/own/negative/m1-scd.txt

# Own check of make signoff: the m1 timing above, with the parasitics of the whole
# sign-offs of the start and of the m1 revision (build/signoff_REV/parasitics), so that
# it needs no sign-off subset. Result: build/own/REV_m1/m1-timing.txt, its first line
# the report's PASS or FAIL line; the report beside it.
define m1_timing_check_rule
check-m1-timing-$(1)_m1: $(B)/$(1)_m1/final.odb $(B)/$(1)/final.odb flow/eco/m1_timing.tcl
	@rm -f $(OWN)/$(1)_m1/m1-timing.txt
	@mkdir -p $(OWN)/$(1)_m1
	@status=0; \
	for folder in build/signoff_$(1)/parasitics build/signoff_$(1)_m1/parasitics; do \
	  test -s $$$$folder/slow_1p08V_125C.spef -a -s $$$$folder/fast_1p32V_m40C.spef || { echo "FAIL m1-timing $(1)_m1: no parasitics in $$$$folder (the whole sign-offs run first)" > $(OWN)/$(1)_m1/m1-timing.txt; status=1; }; \
	done; \
	if [ $$$$status -eq 0 ]; then \
	  if DDM_M1_START=$(B)/$(1)/final.odb DDM_M1_START_PARASITICS=build/signoff_$(1)/parasitics \
	    DDM_M1_ODB=$(B)/$(1)_m1/final.odb DDM_M1_PARASITICS=build/signoff_$(1)_m1/parasitics \
	    DDM_METAL_VARIANT=$(1)_m1 DDM_METAL_PERIOD=$$(M1_PERIOD_$(1)) DDM_REPORT=$(CURDIR)/$(OWN)/$(1)_m1/start_clocks.txt DDM_M1_CLOCKS_ONLY=1 \
	    $(PNR) flow/eco/m1_timing.tcl > $(OWN)/$(1)_m1/m1-timing-start.log 2>&1 && \
	    DDM_M1_START=$(B)/$(1)/final.odb DDM_M1_START_PARASITICS=build/signoff_$(1)/parasitics \
	    DDM_M1_ODB=$(B)/$(1)_m1/final.odb DDM_M1_PARASITICS=build/signoff_$(1)_m1/parasitics \
	    DDM_METAL_VARIANT=$(1)_m1 DDM_METAL_PERIOD=$$(M1_PERIOD_$(1)) DDM_REPORT=$(CURDIR)/$(OWN)/$(1)_m1/m1-timing-report.txt \
	    DDM_M1_START_CLOCKS=$(CURDIR)/$(OWN)/$(1)_m1/start_clocks.txt \
	    $(PNR) flow/eco/m1_timing.tcl > $(OWN)/$(1)_m1/m1-timing.log 2>&1; then \
	    line=$$$$(grep -E '^(PASS|FAIL) m1 timing' $(OWN)/$(1)_m1/m1-timing-report.txt | tail -1); \
	    case "$$$$line" in \
	      "PASS m1 timing: "*) echo "PASS m1-timing $(1)_m1: $$$${line#PASS m1 timing: }; $$$$(grep -E '^  clk +(setup|hold)' $(OWN)/$(1)_m1/m1-timing-report.txt | awk '{printf "%s%s %s %s -> %s ns", (NR>1?", ":""), $$$$1, $$$$2, $$$$4, $$$$7}')" > $(OWN)/$(1)_m1/m1-timing.txt ;; \
	      "FAIL m1 timing: "*) echo "FAIL m1-timing $(1)_m1: $$$${line#FAIL m1 timing: }" > $(OWN)/$(1)_m1/m1-timing.txt ;; \
	      *) echo "FAIL m1-timing $(1)_m1: no PASS or FAIL line in $(OWN)/$(1)_m1/m1-timing-report.txt" > $(OWN)/$(1)_m1/m1-timing.txt ;; \
	    esac; \
	  elif grep -q '^FAIL m1 timing: ' $(OWN)/$(1)_m1/m1-timing-report.txt 2>/dev/null; then \
	    echo "FAIL m1-timing $(1)_m1: $$$$(grep '^FAIL m1 timing: ' $(OWN)/$(1)_m1/m1-timing-report.txt | tail -1 | sed 's/^FAIL m1 timing: //')" > $(OWN)/$(1)_m1/m1-timing.txt; \
	  else echo "FAIL m1-timing $(1)_m1: the timing session failed: see $(OWN)/$(1)_m1/m1-timing*.log" > $(OWN)/$(1)_m1/m1-timing.txt; fi; \
	fi; \
	cat $(OWN)/$(1)_m1/m1-timing.txt; grep -q '^PASS' $(OWN)/$(1)_m1/m1-timing.txt
endef
$(foreach rev,$(M1_REVS),$(eval $(call m1_timing_check_rule,$(rev))))

# Negative test of the m1 timing check: base_m1 compared with the fast revision as if it
# were its start (fast's clk setup at 8.4268 ns is 0.20 ns above base_m1's, over the
# bound of 2 % of the period); the check must fail with OVER THE BOUND.
NEG_M1_TIMING := $(OWN)/negative/m1-timing
negative-m1-timing: $(B)/base_m1/final.odb $(B)/fast/final.odb flow/eco/m1_timing.tcl
	@rm -rf $(NEG_M1_TIMING) $(NEG_M1_TIMING).txt
	@mkdir -p $(NEG_M1_TIMING)
	@status=0; \
	for folder in build/signoff_fast/parasitics build/signoff_base_m1/parasitics; do \
	  test -s $$folder/slow_1p08V_125C.spef -a -s $$folder/fast_1p32V_m40C.spef || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL negative-m1-timing: no parasitics of the whole sign-offs of fast and base_m1" > $(NEG_M1_TIMING).txt; \
	elif ! DDM_M1_START=$(B)/fast/final.odb DDM_M1_START_PARASITICS=build/signoff_fast/parasitics \
	  DDM_M1_ODB=$(B)/base_m1/final.odb DDM_M1_PARASITICS=build/signoff_base_m1/parasitics \
	  DDM_METAL_VARIANT=base_m1 DDM_METAL_PERIOD=$(M1_PERIOD_base) DDM_REPORT=$(CURDIR)/$(NEG_M1_TIMING)/start_clocks.txt DDM_M1_CLOCKS_ONLY=1 \
	  $(PNR) flow/eco/m1_timing.tcl > $(NEG_M1_TIMING)/start.log 2>&1; then \
	  echo "FAIL negative-m1-timing: the start's timing session failed ($(NEG_M1_TIMING)/start.log)" > $(NEG_M1_TIMING).txt; \
	else \
	  run=0; DDM_M1_START=$(B)/fast/final.odb DDM_M1_START_PARASITICS=build/signoff_fast/parasitics \
	  DDM_M1_ODB=$(B)/base_m1/final.odb DDM_M1_PARASITICS=build/signoff_base_m1/parasitics \
	  DDM_METAL_VARIANT=base_m1 DDM_METAL_PERIOD=$(M1_PERIOD_base) DDM_REPORT=$(CURDIR)/$(NEG_M1_TIMING)/report.txt \
	  DDM_M1_START_CLOCKS=$(CURDIR)/$(NEG_M1_TIMING)/start_clocks.txt \
	  $(PNR) flow/eco/m1_timing.tcl > $(NEG_M1_TIMING)/run.log 2>&1 || run=$$?; \
	  if [ $$run -ne 0 ] && grep -q 'OVER THE BOUND' $(NEG_M1_TIMING)/report.txt 2>/dev/null; then \
	    echo "PASS negative-m1-timing: the check failed as expected (base_m1 against the fast layout as its start): $$(grep -m1 'OVER THE BOUND' $(NEG_M1_TIMING)/report.txt | tr -s ' ')" > $(NEG_M1_TIMING).txt; \
	  else echo "FAIL negative-m1-timing: the check did not fail on base_m1 against the fast layout (exit $$run)" > $(NEG_M1_TIMING).txt; fi; \
	fi; \
	cat $(NEG_M1_TIMING).txt; grep -q '^PASS' $(NEG_M1_TIMING).txt
