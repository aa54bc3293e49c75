# ---------------------------------------------------------------------------------
# mk/checks.mk: equivalence and the own layout checks
# ---------------------------------------------------------------------------------
# The databases are named by absolute path, which no rule of the flow matches: make
# only requires that they exist, and no check starts a flow stage (doc/checks.rst).

CHECK_LAYOUT ?= $(firstword $(wildcard $(CURDIR)/build/ddm/base/final.odb) $(CURDIR)/build/ddm/7_cts.odb)
CHECK_GOLDEN ?= $(CURDIR)/build/ddm/1_synth.v
CHECK_LAYOUT_FILE := $(abspath $(CHECK_LAYOUT))
CHECK_GOLDEN_FILE := $(abspath $(CHECK_GOLDEN))
CHECK_SCAN_RECORD := $(CURDIR)/runs/scan_chains.txt

# databases of the checks
OWN := build/own
NEGATIVE := $(OWN)/negative
DB_SYNTH := $(CURDIR)/build/ddm/1_synth.v
DB_FLOORPLAN := $(CURDIR)/build/ddm/2_floorplan.odb
DB_SPARES := $(CURDIR)/build/ddm/4_1_spares.odb
DB_CTS := $(CURDIR)/build/ddm/7_cts.odb
DB_BASE := $(CURDIR)/build/ddm/base/final.odb
DB_ECO := $(CURDIR)/build/ddm/eco/final.odb
DB_FAST := $(CURDIR)/build/ddm/fast/final.odb
CHECK_THREADS := 4
RUN_CHECK := bash tests/layout/run_check.sh
RUN_NEGATIVE := bash tests/layout/negative.sh

.PHONY: equiv equiv-cts check-clocks-base check-clocks-eco check-clocks-fast check-floorplan check-placed \
	negative-clocks negative-floorplan negative-placed negative-equiv negative-equiv-spare \
	negative-equiv-spare-gate negative-equiv-unpaired

# An old result goes first, so that a missing database leaves none behind.
own-clear/%:
	@rm -f $(OWN)/$*.txt

equiv: $(CHECK_LAYOUT_FILE) $(CHECK_GOLDEN_FILE)
	$(EQUIV) $(CHECK_LAYOUT_FILE) --golden $(CHECK_GOLDEN_FILE)

# equivalence of the clock tree stage's netlist (CI)
equiv-cts: own-clear/all/equiv_cts $(DB_CTS) $(DB_SYNTH)
	@$(RUN_CHECK) $(OWN)/all/equiv_cts.txt "equiv_cts all" $(EQUIV) $(DB_CTS) --golden $(DB_SYNTH) \
	  --name own_7_cts --threads $(CHECK_THREADS) --verdict $(OWN)/all/equiv_cts.txt --label "equiv_cts all"

# clock insertion delay and skew, routed revisions, slow corner
# $(1) revision, $(2) database
define clocks_rule
check-clocks-$(1): own-clear/$(1)/clocks $(2)
	@$$(RUN_CHECK) $$(OWN)/$(1)/clocks.txt "clocks $(1)" env DDM_DATABASE=$(2) DDM_CORNER=slow \
	  DDM_REPORT=$$(OWN)/$(1)/clocks_report.txt DDM_RESULT=$$(OWN)/$(1)/clocks.txt DDM_LABEL="clocks $(1)" \
	  $$(PNR) flow/clock_report.tcl
endef
$(eval $(call clocks_rule,base,$(DB_BASE)))
$(eval $(call clocks_rule,eco,$(DB_ECO)))
$(eval $(call clocks_rule,fast,$(DB_FAST)))

# starting utilization (the spare cells counted), outline, die of the three revisions
check-floorplan: own-clear/all/floorplan $(DB_FLOORPLAN) $(DB_SPARES) $(DB_BASE) $(DB_ECO) $(DB_FAST)
	@$(RUN_CHECK) $(OWN)/all/floorplan.txt "floorplan all" python3 tests/layout/check_floorplan.py \
	  $(DB_FLOORPLAN) base=$(DB_BASE) eco=$(DB_ECO) fast=$(DB_FAST) --spares $(DB_SPARES) \
	  --result $(OWN)/all/floorplan.txt --label "floorplan all"

# placed design and flow settings against the plan (CI)
check-placed: own-clear/all/placed $(DB_CTS)
	@$(RUN_CHECK) $(OWN)/all/placed.txt "placed all" env DDM_DATABASE=$(DB_CTS) DDM_SETTINGS=flow/config.tcl \
	  DDM_RESULT=$(OWN)/all/placed.txt DDM_LABEL="placed all" $(PNR) tests/layout/check_placed.tcl

# ---------------------------------------------------------------------------------
# Negative tests: the same checks on bad inputs made from the real ones
# ---------------------------------------------------------------------------------
negative-clocks: own-clear/negative/clocks $(DB_BASE)
	@$(RUN_NEGATIVE) clocks $(NEGATIVE)/clocks/result.txt \
	  --bad "DDM_DATABASE=$(DB_BASE) DDM_BAD=$(NEGATIVE)/clocks/bad.odb $(PNR) tests/layout/clocks_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/clocks/result.txt 'clocks negative' env DDM_DATABASE=$(CURDIR)/$(NEGATIVE)/clocks/bad.odb \
	    DDM_REPORT=$(NEGATIVE)/clocks/report.txt DDM_RESULT=$(NEGATIVE)/clocks/result.txt DDM_LABEL='clocks negative' \
	    $(PNR) flow/clock_report.tcl" \
	  --expect "clk insertion delay" --expect "is over 2.70 ns" --expect "skew"

negative-floorplan: own-clear/negative/floorplan $(DB_FLOORPLAN) $(DB_SPARES) $(DB_BASE) $(DB_ECO) $(DB_FAST)
	@$(RUN_NEGATIVE) floorplan $(NEGATIVE)/floorplan/result.txt \
	  --bad "DDM_DATABASE=$(DB_FLOORPLAN) DDM_BAD=$(NEGATIVE)/floorplan/bad.odb $(PNR) tests/layout/floorplan_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/floorplan/result.txt 'floorplan negative' python3 tests/layout/check_floorplan.py \
	    $(NEGATIVE)/floorplan/bad.odb base=$(DB_BASE) eco=$(DB_ECO) fast=$(DB_FAST) --spares $(DB_SPARES) \
	    --result $(NEGATIVE)/floorplan/result.txt \
	    --label 'floorplan negative'" \
	  --expect "% is not 54 +- 0.5 %" --expect "die aspect 1.000 is not 1.4" --expect "base die" \
	  --expect "eco die" --expect "fast die"

negative-placed: own-clear/negative/placed $(DB_CTS)
	@$(RUN_NEGATIVE) placed $(NEGATIVE)/placed/result.txt \
	  --bad "DDM_DATABASE=$(DB_CTS) DDM_BAD=$(NEGATIVE)/placed/bad.odb DDM_BAD_SETTINGS=$(NEGATIVE)/placed/config.tcl \
	    $(PNR) tests/layout/placed_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/placed/result.txt 'placed negative' env DDM_DATABASE=$(CURDIR)/$(NEGATIVE)/placed/bad.odb \
	    DDM_SETTINGS=$(NEGATIVE)/placed/config.tcl DDM_RESULT=$(NEGATIVE)/placed/result.txt DDM_LABEL='placed negative' \
	    $(PNR) tests/layout/check_placed.tcl" \
	  --expect "CT1 is not flush with the south edge" --expect "port irq is on the east edge" \
	  --expect "chain 6 mixes clocks" --expect "ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1" \
	  --expect "spare group 7 is off its grid point" --expect "spare group 12 lacks spare_12_nor1"

# Wrong netlists made from the 7_cts netlist by tests/layout/netlist_bad.py, each run
# through the whole equivalence stage with a budget of 120 s per check.
# $(1) target suffix and folder, $(2) netlist_bad.py option, $(3) the run's name,
# $(4) the --expect arguments
define equiv_negative_rule
negative-$(1): own-clear/negative/$(1) $$(DB_CTS) $$(DB_SYNTH)
	@$$(RUN_NEGATIVE) $(1) $$(NEGATIVE)/$(1)/result.txt \
	  --bad "DDM_CHECKPOINT=$$(DB_CTS) DDM_NETLIST=$$(CURDIR)/$$(NEGATIVE)/$(1)/layout.v $$(PNR) flow/write_netlist.tcl \
	    && python3 tests/layout/netlist_bad.py $(2) $$(NEGATIVE)/$(1)/layout.v $$(NEGATIVE)/$(1)/bad.v" \
	  --check "$$(RUN_CHECK) $$(NEGATIVE)/$(1)/result.txt '$(1) negative' $$(EQUIV) $$(NEGATIVE)/$(1)/bad.v \
	    --golden $$(DB_SYNTH) --name $(3) --threads $$(CHECK_THREADS) --budget 120 \
	    --verdict $$(NEGATIVE)/$(1)/result.txt --label '$(1) negative'" \
	  $(4)
endef

# One gate swapped: the paired check names it at once; the proof against the RTL ends
# at its budget.
$(eval $(call equiv_negative_rule,equiv,,own_negative,--expect "of 2 checks not passed" --expect "netlist exit 1"))
# A spare flip-flop's output read by a functional gate: the pre-pass finds the read, and
# the paired check, which then gets every register, refuses the unpaired ones.
$(eval $(call equiv_negative_rule,equiv-spare,--spare-ff,own_negative_spare,--expect "spare_0_ff is read in functional mode" --expect "of 2 checks not passed"))
# A spare gate's output wired into a functional net: the paired check finds the
# difference.
$(eval $(call equiv_negative_rule,equiv-spare-gate,--spare-gate,own_negative_spare_gate,--expect "of 2 checks not passed" --expect "netlist exit 1"))
# A register not named spare_* that nothing reads: the checker passes it; the stage
# refuses a register without a partner.
$(eval $(call equiv_negative_rule,equiv-unpaired,--extra-register,own_negative_unpaired,--expect "refused: registers without a partner: 8119 in the golden" --expect "8120 in the netlist"))

# ---------------------------------------------------------------------------------
# The first stepping's netlist: the RTL without the define DDM_M1 synthesizes to
# release 2.0's 1_synth.v, byte for byte (sum in tests/layout/synth_release_2.0.sha256).
# The netlist is the flow's synth target, so that a changed RTL is synthesized first.
# ---------------------------------------------------------------------------------
SYNTH_SHA256 := tests/layout/synth_release_2.0.sha256

.PHONY: check-synth-sha256 negative-synth-sha256

check-synth-sha256: own-clear/all/synth-sha256 $(B)/1_synth.v
	@$(RUN_CHECK) $(OWN)/all/synth-sha256.txt "synth-sha256 all" python3 tests/layout/check_synth_sha256.py \
	  $(SYNTH_SHA256) $(B)/1_synth.v --result $(OWN)/all/synth-sha256.txt --label "synth-sha256 all"

# A copy of the netlist with one cell changed (the first sg13g2_inv_1 made sg13g2_inv_2)
negative-synth-sha256: own-clear/negative/synth-sha256 $(B)/1_synth.v
	@$(RUN_NEGATIVE) synth-sha256 $(NEGATIVE)/synth-sha256/result.txt \
	  --bad "sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(B)/1_synth.v > $(NEGATIVE)/synth-sha256/1_synth.v \
	    && ! cmp -s $(B)/1_synth.v $(NEGATIVE)/synth-sha256/1_synth.v && echo 'synth_sha256_bad: first sg13g2_inv_1 made sg13g2_inv_2'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/synth-sha256/result.txt 'synth-sha256 negative' python3 tests/layout/check_synth_sha256.py \
	    $(SYNTH_SHA256) $(NEGATIVE)/synth-sha256/1_synth.v --result $(NEGATIVE)/synth-sha256/result.txt \
	    --label 'synth-sha256 negative'" \
	  --expect "which is not release 2.0's cd5d66e3"

# all own checks of this file, and all their negative tests
