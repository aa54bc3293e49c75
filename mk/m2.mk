# -----------------------------------------------------------------------------
# mk/m2.mk: stepping m2, its reference netlists, change and checks
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Reference netlists of both products
# -----------------------------------------------------------------------------
# ddm: the RTL with DDM_M2 (design_m2.json) into build/ddm_m2; ddm64: with DDM_LAGS64
# and DDM_M2 (design_ddm64_m2.json) into build/ddm64_m2. Script and settings are those
# of build/ddm_m1/1_synth.v and build/ddm64/1_synth.v.

M2_PRODUCTS := ddm ddm64
M2B_ddm := build/ddm_m2
M2B_ddm64 := build/ddm64_m2
M2_DESIGN_ddm := design_m2.json
M2_DESIGN_ddm64 := design_ddm64_m2.json
# The m1 reference of each product, against which the m2 difference is counted
M2_M1_NETLIST_ddm := build/ddm_m1/1_synth.v
M2_M1_NETLIST_ddm64 := build/ddm64/1_synth.v

.PHONY: synth-m2 $(foreach product,$(M2_PRODUCTS),synth-m2-$(product))

synth-m2: $(foreach product,$(M2_PRODUCTS),$(M2B_$(product))/1_synth.v)

define m2_synth_rules
IN_synth_m2_$(1) := $(M2_DESIGN_$(1)) $$(shell tclsh flow/design_files.tcl $(M2_DESIGN_$(1)) files) tools/synth.tcl flow/unit_counts.tcl flow/design_files.tcl $(COMMON) constraints/ddm_func.sdc /opt/signoff/sdc.tcl

synth-m2-$(1): $(M2B_$(1))/1_synth.v

$(M2B_$(1))/stamps/synth: FORCE
	@$(STAMP) $$@ $$(IN_synth_m2_$(1)) -- $(TOOLS)

$(M2B_$(1))/1_synth.v: $(M2B_$(1))/stamps/synth
	@mkdir -p $(M2B_$(1))/logs $(M2B_$(1))/reports $(M2B_$(1))/times
	tclsh flow/design_files.tcl $(M2_DESIGN_$(1)) files > $(M2B_$(1))/rtl_files.txt
	tclsh flow/design_files.tcl $(M2_DESIGN_$(1)) defines > $(M2B_$(1))/defines.txt
	@echo "== synth m2 $(1)"
	@start=$$$$(date +%s); \
	if ! DDM_PRODUCT=$(1) DDM_BUILD=$(CURDIR)/$(M2B_$(1)) DDM_REPORTS=$(CURDIR)/$(M2B_$(1))/reports $(SYNTH) tools/synth.tcl $(M2B_$(1))/rtl_files.txt $$@ $(M2B_$(1))/defines.txt > $(M2B_$(1))/logs/synth.log 2>&1; then \
	  tail -30 $(M2B_$(1))/logs/synth.log; echo "synth m2 $(1) failed: see $(M2B_$(1))/logs/synth.log"; exit 1; fi; \
	echo "synth $$$$(( $$$$(date +%s) - start ))" > $(M2B_$(1))/times/synth
endef
$(foreach product,$(M2_PRODUCTS),$(eval $(call m2_synth_rules,$(product))))

# -----------------------------------------------------------------------------
# Stepping m2 in the metal layers alone (doc/eco.rst, section 12)
# -----------------------------------------------------------------------------
# Five revisions, each from the routed database of its start: base_m1, eco_m1 and
# fast_m1 of ddm into build/ddm/REV_m2 (REV = base, eco, fast), ddm64's base and eco
# into build/ddm64/REV_m2. A revision's name below is its m2 target's: base, eco,
# fast, ddm64_base, ddm64_eco.

M2_REVS := base eco fast ddm64_base ddm64_eco
M2_JOBS := 4
M2_CHECKS := frozen,slack,electrical,routing,antenna,equiv,structure,placement

# Product, level folder, start revision, configuration and parasitics of the start's
# sign-off, for each revision
M2_PRODUCT_base := ddm
M2_PRODUCT_eco := ddm
M2_PRODUCT_fast := ddm
M2_PRODUCT_ddm64_base := ddm64
M2_PRODUCT_ddm64_eco := ddm64
M2_START_base := base_m1
M2_START_eco := eco_m1
M2_START_fast := fast_m1
M2_START_ddm64_base := base
M2_START_ddm64_eco := eco
M2_VARIANT_base := base_m2
M2_VARIANT_eco := eco_m2
M2_VARIANT_fast := fast_m2
M2_VARIANT_ddm64_base := base_m2
M2_VARIANT_ddm64_eco := eco_m2
M2_CONFIG_base := signoff/ddm_base_m2.toml
M2_CONFIG_eco := signoff/ddm_eco_m2.toml
M2_CONFIG_fast := signoff/ddm_fast_m2.toml
M2_CONFIG_ddm64_base := signoff/ddm64_base_m2.toml
M2_CONFIG_ddm64_eco := signoff/ddm64_eco_m2.toml

# Parasitics of each start: sign-off's extraction of its routed database, made again
# in build/m2probe_start_REV, since the metal-only mode refuses parasitics older than the
# database that it reads (the whole sign-offs' extractions predate the start databases
# as they stand)
M2_START_CONFIG_base := signoff/ddm_base_m1.toml
M2_START_CONFIG_eco := signoff/ddm_eco_m1.toml
M2_START_CONFIG_fast := signoff/ddm_fast_m1.toml
M2_START_CONFIG_ddm64_base := signoff/ddm64.toml
M2_START_CONFIG_ddm64_eco := signoff/ddm64_eco.toml

.PHONY: m2 $(foreach rev,$(M2_REVS),m2-$(rev) m2-diff-$(rev) m2-check-$(rev) m2-timing-$(rev) m2-start-parasitics-$(rev)) negative-m2-timing

m2: $(foreach rev,$(M2_REVS),m2-$(rev))

# Rules of one m2 revision: $(1) its name (base, eco, fast, ddm64_base, ddm64_eco)
define m2_rules
M2_LEVEL_$(1) := build/$(M2_PRODUCT_$(1))
M2_DIR_$(1) := build/$(M2_PRODUCT_$(1))/$(M2_VARIANT_$(1))
M2_STAMPS_$(1) := $(M2B_$(M2_PRODUCT_$(1)))/stamps
M2_START_ODB_$(1) := build/$(M2_PRODUCT_$(1))/$(M2_START_$(1))/final.odb
M2_SPEF_$(1) := build/m2probe_start_$(1)/parasitics
M2_PAIRING_$(1) := $$(wildcard build/$(M2_PRODUCT_$(1))/$(M2_START_$(1))/m1_pairing.txt)
M2_PERIOD_$(1) = $$(shell sed -n 's/^clk_period *= *"\([0-9.]*\)"/\1/p' $(M2_CONFIG_$(1)))
M2_ENV_$(1) = DDM_PRODUCT=$(M2_PRODUCT_$(1)) DDM_BUILD=$(CURDIR)/build/$(M2_PRODUCT_$(1)) \
  DDM_METAL_VARIANT=$(M2_VARIANT_$(1)) DDM_METAL_PERIOD=$$(M2_PERIOD_$(1)) \
  DDM_M2_M1_NETLIST=$(M2_M1_NETLIST_$(M2_PRODUCT_$(1))) DDM_M2_NETLIST=$(M2B_$(M2_PRODUCT_$(1)))/1_synth.v

m2-$(1): $$(M2_DIR_$(1))/final.gds

# The start's parasitics, remade when its database changes. The start is read by its
# content stamp and never named as a prerequisite, so that no m2 rule makes a start.
m2-start-parasitics-$(1): $$(M2_SPEF_$(1))/slow_1p08V_125C.spef

# The database's date joins its content, because the mode compares the two dates.
$$(M2_STAMPS_$(1))/start_$(1): FORCE
	@$(STAMP) $$@ $$(M2_START_ODB_$(1)) $(M2_START_CONFIG_$(1)) -- "written $$$$(stat -c %Y $$(M2_START_ODB_$(1)))"

$$(M2_SPEF_$(1))/slow_1p08V_125C.spef: $$(M2_STAMPS_$(1))/start_$(1)
	@echo "== m2: parasitics of the start $(M2_PRODUCT_$(1)) $(M2_START_$(1)) (build/m2probe_start_$(1))"
	@signoff run $(M2_START_CONFIG_$(1)) --only parasitics -j $(M2_JOBS) --out build/m2probe_start_$(1) > build/m2probe_start_$(1).log 2>&1 || \
	  { tail -5 build/m2probe_start_$(1).log; echo "m2: the start's extraction failed"; exit 1; }
	@test -s $$@ && test $$@ -nt $$(M2_START_ODB_$(1))

# Difference of the reference netlists against the start's free spares
m2-diff-$(1): $$(M2_DIR_$(1))/m2_diff.txt

# The reference netlists are made before their content is stamped
$$(M2_STAMPS_$(1))/diff_$(1): $(M2_M1_NETLIST_$(M2_PRODUCT_$(1))) $(M2B_$(M2_PRODUCT_$(1)))/1_synth.v FORCE
	@$(STAMP) $$@ $$(M2_START_ODB_$(1)) $(M2_M1_NETLIST_$(M2_PRODUCT_$(1))) $(M2B_$(M2_PRODUCT_$(1)))/1_synth.v \
	  flow/eco/m2_diff.tcl flow/eco/m2_query.tcl flow/eco/m1_logic.tcl $(METAL_SCRIPTS) $(COMMON) flow/common.tcl tools/pnr.tcl -- $(TOOLS)

$$(M2_DIR_$(1))/m2_diff.txt: $$(M2_STAMPS_$(1))/diff_$(1) $(M2B_$(M2_PRODUCT_$(1)))/1_synth.v
	@mkdir -p $$(M2_DIR_$(1))/logs
	@echo "== m2: difference of the reference netlists, spares of $(M2_PRODUCT_$(1)) $(M2_START_$(1))"
	@if ! $$(M2_ENV_$(1)) DDM_M2_START=$$(M2_START_ODB_$(1)) DDM_REPORT=$(CURDIR)/$$@.tmp \
	  $(PNR) flow/eco/m2_diff.tcl > $$(M2_DIR_$(1))/logs/m2_diff.log 2>&1; then \
	  tail -8 $$(M2_DIR_$(1))/logs/m2_diff.log; rm -f $$@.tmp; echo "m2: see $$(M2_DIR_$(1))/logs/m2_diff.log"; exit 1; fi
	@mv $$@.tmp $$@
	@grep -E '^(Compare points that differ|Registers of one|Spare groups|PASS|FAIL)' $$@

# The change, in the metal-only mode
$$(M2_STAMPS_$(1))/change_$(1): $$(M2_SPEF_$(1))/slow_1p08V_125C.spef $(M2_M1_NETLIST_$(M2_PRODUCT_$(1))) $(M2B_$(M2_PRODUCT_$(1)))/1_synth.v FORCE
	@$(STAMP) $$@ $$(M2_START_ODB_$(1)) $$(foreach corner,$(ECO_CORNERS),$$(M2_SPEF_$(1))/$$(corner).spef) $$(M2_PAIRING_$(1)) \
	  $(M2_M1_NETLIST_$(M2_PRODUCT_$(1))) $(M2B_$(M2_PRODUCT_$(1)))/1_synth.v $(M2_CONFIG_$(1)) \
	  flow/eco/m2_change.tcl flow/eco/m2_query.tcl flow/eco/m1_logic.tcl $(METAL_SCRIPTS) -- $(TOOLS)

$$(M2_DIR_$(1))/final.odb $$(M2_DIR_$(1))/final.def $$(M2_DIR_$(1))/m2_spares.txt $$(M2_DIR_$(1))/m2_pairing.txt $$(M2_DIR_$(1))/m2_change.txt &: $$(M2_STAMPS_$(1))/change_$(1) $$(M2_DIR_$(1))/m2_diff.txt $$(M2_SPEF_$(1))/slow_1p08V_125C.spef
	@mkdir -p $$(M2_DIR_$(1))/logs
	@echo "== m2: change of $(M2_PRODUCT_$(1)) $(M2_START_$(1)) into $(M2_VARIANT_$(1)) at $$(M2_PERIOD_$(1)) ns"
	@rm -f $$(M2_DIR_$(1))/m2_spares.txt $$(M2_DIR_$(1))/m2_pairing.txt
	@if ! $$(M2_ENV_$(1)) DDM_ECO_START=$(CURDIR)/$$(M2_START_ODB_$(1)) DDM_ECO_PARASITICS=$(CURDIR)/$$(M2_SPEF_$(1)) \
	  DDM_M2_START_PAIRING=$$(M2_PAIRING_$(1)) \
	  $(PNR) flow/eco/m2_change.tcl > $$(M2_DIR_$(1))/logs/m2_change.log 2>&1; then \
	  tail -30 $$(M2_DIR_$(1))/logs/m2_change.log; echo "m2: the change of $(1) failed: see $$(M2_DIR_$(1))/logs/m2_change.log"; exit 1; fi
	@grep -E '^(Wire added|Clocks|Routing|Released)' $$(M2_DIR_$(1))/m2_change.txt

$$(M2_STAMPS_$(1))/stream_$(1): $$(M2_DIR_$(1))/final.odb FORCE
	@$(STAMP) $$@ $$(M2_DIR_$(1))/final.odb flow/stream.tcl $(COMMON) flow/common.tcl tools/pnr.tcl $(ROUTE_VIEWS)

$$(M2_DIR_$(1))/final.gds: $$(M2_STAMPS_$(1))/stream_$(1) $$(M2_DIR_$(1))/final.odb
	@echo "== m2: stream of $(M2_PRODUCT_$(1)) $(M2_VARIANT_$(1))"
	@if ! DDM_PRODUCT=$(M2_PRODUCT_$(1)) DDM_BUILD=$(CURDIR)/build/$(M2_PRODUCT_$(1)) DDM_VARIANT=$(M2_VARIANT_$(1)) \
	  $(PNR) flow/stream.tcl > $$(M2_DIR_$(1))/logs/stream.log 2>&1; then \
	  tail -20 $$(M2_DIR_$(1))/logs/stream.log; echo "m2: stream of $(1) failed: see $$(M2_DIR_$(1))/logs/stream.log"; exit 1; fi
	@test $$@ -nt $$(M2_DIR_$(1))/final.odb || { echo "m2: $$@ is older than final.odb"; exit 1; }

# Sign-off subset of the revision (not a whole sign-off), in build/m2probe_$(1)
m2-check-$(1): $$(M2_DIR_$(1))/final.gds $$(M2_DIR_$(1))/final.def
	@echo "== m2: sign-off of $(1)_m2, $(M2_CHECKS) (build/m2probe_$(1))"
	@status=0; signoff run $(M2_CONFIG_$(1)) --only $(M2_CHECKS) -j $(M2_JOBS) --out build/m2probe_$(1) \
	  > $$(M2_DIR_$(1))/logs/m2probe.log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL|SKIP|ERROR) |^ +fail |^SIGNOFF' $$(M2_DIR_$(1))/logs/m2probe.log; exit $$$$status
endef
$(foreach rev,$(M2_REVS),$(eval $(call m2_rules,$(rev))))

# -----------------------------------------------------------------------------
# Timing of each revision against its start
# -----------------------------------------------------------------------------
# clk's worst setup and hold within 2 % of the period of the start's, and the paths
# through the used spares (pslverr from psel and penable included) within their budgets.
# m2-timing-REV reads the parasitics of the sign-off subset; check-m2-timing-REV, the own
# check of make signoff, those of the whole sign-offs of the start and of the revision.
M2_START_SIGNOFF_base := build/signoff_base_m1
M2_START_SIGNOFF_eco := build/signoff_eco_m1
M2_START_SIGNOFF_fast := build/signoff_fast_m1
M2_START_SIGNOFF_ddm64_base := build/signoff_ddm64_base
M2_START_SIGNOFF_ddm64_eco := build/signoff_ddm64_eco

# $(1) revision, $(2) start's parasitics, $(3) revision's parasitics, $(4) report
# folder, $(5) report file: the start's clocks, then the revision against them
define m2_timing_run
$$(M2_ENV_$(1)) DDM_M2_START=$$(M2_START_ODB_$(1)) DDM_M2_START_PARASITICS=$(2) \
  DDM_M2_ODB=$$(M2_DIR_$(1))/final.odb DDM_M2_PARASITICS=$(3) DDM_REPORT=$(CURDIR)/$(4)/start_clocks.txt DDM_M2_CLOCKS_ONLY=1 \
  $(PNR) flow/eco/m2_timing.tcl > $(4)/m2_timing_start.log 2>&1 && \
$$(M2_ENV_$(1)) DDM_M2_START=$$(M2_START_ODB_$(1)) DDM_M2_START_PARASITICS=$(2) \
  DDM_M2_ODB=$$(M2_DIR_$(1))/final.odb DDM_M2_PARASITICS=$(3) DDM_REPORT=$(CURDIR)/$(5) \
  DDM_M2_START_CLOCKS=$(CURDIR)/$(4)/start_clocks.txt \
  $(PNR) flow/eco/m2_timing.tcl > $(4)/m2_timing.log 2>&1
endef

define m2_timing_rules
m2-timing-$(1): $$(M2_DIR_$(1))/m2_timing.txt

$$(M2_DIR_$(1))/m2_timing.txt: $$(M2_DIR_$(1))/final.odb build/m2probe_$(1)/report.json flow/eco/m2_timing.tcl
	@echo "== m2: timing of $(1) against its start, sign-off's parasitics"
	@if ! { $(call m2_timing_run,$(1),$$(M2_SPEF_$(1)),build/m2probe_$(1)/parasitics,$$(M2_DIR_$(1))/logs,$$@.tmp); }; then \
	  tail -12 $$(M2_DIR_$(1))/logs/m2_timing*.log; rm -f $$@.tmp; echo "m2: see $$(M2_DIR_$(1))/logs/m2_timing*.log"; exit 1; fi
	@mv $$@.tmp $$@
	@cat $$@

check-m2-timing-$(1): $$(M2_DIR_$(1))/final.odb flow/eco/m2_timing.tcl
	@rm -f $(OWN)/$(M2_PRODUCT_$(1))_$(M2_VARIANT_$(1))/m2-timing.txt
	@mkdir -p $(OWN)/$(M2_PRODUCT_$(1))_$(M2_VARIANT_$(1))
	@out=$(OWN)/$(M2_PRODUCT_$(1))_$(M2_VARIANT_$(1)); status=0; \
	for folder in $(M2_START_SIGNOFF_$(1))/parasitics build/signoff_$(1)_m2/parasitics; do \
	  test -s $$$$folder/slow_1p08V_125C.spef -a -s $$$$folder/fast_1p32V_m40C.spef || { echo "FAIL m2-timing $(1): no parasitics in $$$$folder (the whole sign-offs run first)" > $$$$out/m2-timing.txt; status=1; }; \
	done; \
	if [ $$$$status -eq 0 ]; then \
	  if { $(call m2_timing_run,$(1),$(M2_START_SIGNOFF_$(1))/parasitics,build/signoff_$(1)_m2/parasitics,$$$$out,$$$$out/m2-timing-report.txt); }; then \
	    echo "PASS m2-timing $(1): $$$$(grep -E '^PASS m2 timing' $$$$out/m2-timing-report.txt | sed 's/^PASS m2 timing: //')" > $$$$out/m2-timing.txt; \
	  elif grep -q '^FAIL m2 timing: ' $$$$out/m2-timing-report.txt 2>/dev/null; then \
	    echo "FAIL m2-timing $(1): $$$$(grep '^FAIL m2 timing: ' $$$$out/m2-timing-report.txt | sed 's/^FAIL m2 timing: //')" > $$$$out/m2-timing.txt; \
	  else echo "FAIL m2-timing $(1): the timing session failed: see $$$$out/m2_timing*.log" > $$$$out/m2-timing.txt; fi; \
	fi; \
	cat $$$$out/m2-timing.txt; grep -q '^PASS' $$$$out/m2-timing.txt
endef
$(foreach rev,$(M2_REVS),$(eval $(call m2_timing_rules,$(rev))))

# Negative test of the m2 timing check: base_m2 timed against fast_m1 as if that were
# its start (fast_m1's clk setup at 8.4268 ns lies some 0.2 ns above base_m2's, over the
# bound of 2 % of the period); the check must fail with OVER THE BOUND. base_m2 is read
# with the parasitics of its whole sign-off, which make signoff runs first.
NEG_M2_TIMING := $(OWN)/negative/m2-timing
NEG_M2_TIMING_PARASITICS ?= build/signoff_base_m2/parasitics
negative-m2-timing: $(M2_DIR_base)/final.odb $(M2_SPEF_fast)/slow_1p08V_125C.spef flow/eco/m2_timing.tcl
	@rm -rf $(NEG_M2_TIMING) $(NEG_M2_TIMING).txt
	@mkdir -p $(NEG_M2_TIMING)
	@run=0; \
	if ! test -s $(NEG_M2_TIMING_PARASITICS)/slow_1p08V_125C.spef -a -s $(NEG_M2_TIMING_PARASITICS)/fast_1p32V_m40C.spef; then \
	  echo "FAIL negative-m2-timing: no parasitics in $(NEG_M2_TIMING_PARASITICS) (base_m2's whole sign-off runs first)" > $(NEG_M2_TIMING).txt; \
	elif ! $(M2_ENV_base) DDM_M2_START=$(M2_START_ODB_fast) DDM_M2_START_PARASITICS=$(M2_SPEF_fast) \
	  DDM_M2_ODB=$(M2_DIR_base)/final.odb DDM_M2_PARASITICS=$(NEG_M2_TIMING_PARASITICS) DDM_REPORT=$(CURDIR)/$(NEG_M2_TIMING)/start_clocks.txt DDM_M2_CLOCKS_ONLY=1 \
	  $(PNR) flow/eco/m2_timing.tcl > $(NEG_M2_TIMING)/start.log 2>&1; then \
	  echo "FAIL negative-m2-timing: the start's timing session failed ($(NEG_M2_TIMING)/start.log)" > $(NEG_M2_TIMING).txt; \
	else \
	  $(M2_ENV_base) DDM_M2_START=$(M2_START_ODB_fast) DDM_M2_START_PARASITICS=$(M2_SPEF_fast) \
	  DDM_M2_ODB=$(M2_DIR_base)/final.odb DDM_M2_PARASITICS=$(NEG_M2_TIMING_PARASITICS) DDM_REPORT=$(CURDIR)/$(NEG_M2_TIMING)/report.txt \
	  DDM_M2_START_CLOCKS=$(CURDIR)/$(NEG_M2_TIMING)/start_clocks.txt \
	  $(PNR) flow/eco/m2_timing.tcl > $(NEG_M2_TIMING)/run.log 2>&1 || run=$$?; \
	  if [ $$run -ne 0 ] && grep -q 'OVER THE BOUND' $(NEG_M2_TIMING)/report.txt 2>/dev/null; then \
	    echo "PASS negative-m2-timing: the check failed as expected (base_m2 against fast_m1 as its start): $$(grep -m1 'OVER THE BOUND' $(NEG_M2_TIMING)/report.txt | tr -s ' ')" > $(NEG_M2_TIMING).txt; \
	  else echo "FAIL negative-m2-timing: the check did not fail on base_m2 against fast_m1 (exit $$run)" > $(NEG_M2_TIMING).txt; fi; \
	fi; \
	cat $(NEG_M2_TIMING).txt; grep -q '^PASS' $(NEG_M2_TIMING).txt
