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
CHECK_THREADS := 4
RUN_CHECK := bash tests/layout/run_check.sh
RUN_NEGATIVE := bash tests/layout/negative.sh

# ---------------------------------------------------------------------------------
# Products: ddm and its 64-lag derivative ddm64, each built in build/PRODUCT
# ---------------------------------------------------------------------------------
# The derivative's targets end in -ddm64, its revisions are ddm64_base and ddm64_eco,
# and its results lie in build/own/ddm64 and build/own/ddm64_REV. The place-and-route
# sessions get DDM_PRODUCT and DDM_BUILD from the rule, so that each product's checks
# read its own settings (die, spare grid) whatever PRODUCT make was given.
OWN_PRODUCTS := ddm ddm64

OWN_BUILD_ddm := $(CURDIR)/build/ddm
OWN_SUFFIX_ddm :=
OWN_FOLDER_ddm := all
OWN_ENV_ddm := DDM_PRODUCT=ddm DDM_BUILD=$(OWN_BUILD_ddm)
OWN_DESIGN_ddm :=
OWN_NAME_ddm := own
OWN_REVISIONS_ddm := base eco fast

OWN_BUILD_ddm64 := $(CURDIR)/build/ddm64
OWN_SUFFIX_ddm64 := -ddm64
OWN_FOLDER_ddm64 := ddm64
OWN_ENV_ddm64 := DDM_PRODUCT=ddm64 DDM_BUILD=$(OWN_BUILD_ddm64)
OWN_DESIGN_ddm64 := --design design_ddm64.json
OWN_NAME_ddm64 := own_ddm64
OWN_REVISIONS_ddm64 := ddm64_base ddm64_eco

# routed database of a revision (ddm64_eco: build/ddm64/eco/final.odb)
own_product = $(if $(filter ddm64_%,$(1)),ddm64,ddm)
own_final = $(OWN_BUILD_$(call own_product,$(1)))/$(patsubst ddm64_%,%,$(1))/final.odb

.PHONY: equiv $(foreach product,$(OWN_PRODUCTS),$(foreach target,equiv-cts check-floorplan check-placed \
	negative-clocks negative-floorplan negative-placed negative-equiv,$(target)$(OWN_SUFFIX_$(product)))) \
	$(foreach rev,$(OWN_REVISIONS_ddm) $(OWN_REVISIONS_ddm64),check-clocks-$(rev)) \
	negative-equiv-spare negative-equiv-spare-gate negative-equiv-unpaired

# An old result goes first, so that a missing database leaves none behind.
own-clear/%:
	@rm -f $(OWN)/$*.txt

equiv: $(CHECK_LAYOUT_FILE) $(CHECK_GOLDEN_FILE)
	$(EQUIV) $(CHECK_LAYOUT_FILE) --golden $(CHECK_GOLDEN_FILE)

# clock insertion delay and skew, routed revisions, slow corner
# $(1) revision, $(2) database, $(3) the product's settings (ddm64)
define clocks_rule
check-clocks-$(1): own-clear/$(1)/clocks $(2)
	@$$(RUN_CHECK) $$(OWN)/$(1)/clocks.txt "clocks $(1)" env $(3) DDM_DATABASE=$(2) DDM_CORNER=slow \
	  DDM_REPORT=$$(OWN)/$(1)/clocks_report.txt DDM_RESULT=$$(OWN)/$(1)/clocks.txt DDM_LABEL="clocks $(1)" \
	  $$(PNR) flow/clock_report.tcl
endef

# ---------------------------------------------------------------------------------
# Checks of a product, $(1): ddm or ddm64
# ---------------------------------------------------------------------------------
define own_product_rules
# equivalence of the clock tree stage's netlist (CI)
equiv-cts$(OWN_SUFFIX_$(1)): own-clear/$(OWN_FOLDER_$(1))/equiv_cts $(OWN_BUILD_$(1))/7_cts.odb $(OWN_BUILD_$(1))/1_synth.v
	@$$(RUN_CHECK) $$(OWN)/$(OWN_FOLDER_$(1))/equiv_cts.txt "equiv_cts $(OWN_FOLDER_$(1))" $$(EQUIV) $(OWN_BUILD_$(1))/7_cts.odb \
	  --golden $(OWN_BUILD_$(1))/1_synth.v $(OWN_DESIGN_$(1)) --name $(OWN_NAME_$(1))_7_cts --threads $$(CHECK_THREADS) \
	  --verdict $$(OWN)/$(OWN_FOLDER_$(1))/equiv_cts.txt --label "equiv_cts $(OWN_FOLDER_$(1))"

$(foreach rev,$(OWN_REVISIONS_$(1)),$(call clocks_rule,$(rev),$(call own_final,$(rev)),$(OWN_ENV_$(1)))
)
# starting utilization (the spare cells counted), outline, die of the routed revisions
check-floorplan$(OWN_SUFFIX_$(1)): own-clear/$(OWN_FOLDER_$(1))/floorplan $(OWN_BUILD_$(1))/2_floorplan.odb \
	  $(OWN_BUILD_$(1))/4_1_spares.odb $(foreach rev,$(OWN_REVISIONS_$(1)),$(call own_final,$(rev)))
	@$$(RUN_CHECK) $$(OWN)/$(OWN_FOLDER_$(1))/floorplan.txt "floorplan $(OWN_FOLDER_$(1))" \
	  env $(OWN_ENV_$(1)) python3 tests/layout/check_floorplan.py $(OWN_BUILD_$(1))/2_floorplan.odb \
	  $(foreach rev,$(OWN_REVISIONS_$(1)),$(rev)=$(call own_final,$(rev))) --spares $(OWN_BUILD_$(1))/4_1_spares.odb \
	  --result $$(OWN)/$(OWN_FOLDER_$(1))/floorplan.txt --label "floorplan $(OWN_FOLDER_$(1))"

# placed design and flow settings against the plan (CI)
check-placed$(OWN_SUFFIX_$(1)): own-clear/$(OWN_FOLDER_$(1))/placed $(OWN_BUILD_$(1))/7_cts.odb
	@$$(RUN_CHECK) $$(OWN)/$(OWN_FOLDER_$(1))/placed.txt "placed $(OWN_FOLDER_$(1))" env $(OWN_ENV_$(1)) \
	  DDM_DATABASE=$(OWN_BUILD_$(1))/7_cts.odb DDM_SETTINGS=flow/config.tcl DDM_RESULT=$$(OWN)/$(OWN_FOLDER_$(1))/placed.txt \
	  DDM_LABEL="placed $(OWN_FOLDER_$(1))" $$(PNR) tests/layout/check_placed.tcl

# Negative tests: the same checks on bad inputs made from the real ones. The clock
# check's bad input is made from the product's first routed revision.
negative-clocks$(OWN_SUFFIX_$(1)): own-clear/negative/clocks$(OWN_SUFFIX_$(1)) $(call own_final,$(firstword $(OWN_REVISIONS_$(1))))
	@$$(RUN_NEGATIVE) clocks$(OWN_SUFFIX_$(1)) $$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/result.txt \
	  --bad "$(OWN_ENV_$(1)) DDM_DATABASE=$(call own_final,$(firstword $(OWN_REVISIONS_$(1)))) \
	    DDM_BAD=$$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/bad.odb $$(PNR) tests/layout/clocks_bad.tcl" \
	  --check "$$(RUN_CHECK) $$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/result.txt 'clocks$(OWN_SUFFIX_$(1)) negative' env $(OWN_ENV_$(1)) \
	    DDM_DATABASE=$$(CURDIR)/$$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/bad.odb DDM_REPORT=$$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/report.txt \
	    DDM_RESULT=$$(NEGATIVE)/clocks$(OWN_SUFFIX_$(1))/result.txt DDM_LABEL='clocks$(OWN_SUFFIX_$(1)) negative' \
	    $$(PNR) flow/clock_report.tcl" \
	  --expect "clk insertion delay" --expect "is over 2.70 ns" --expect "skew"

negative-floorplan$(OWN_SUFFIX_$(1)): own-clear/negative/floorplan$(OWN_SUFFIX_$(1)) $(OWN_BUILD_$(1))/2_floorplan.odb \
	  $(OWN_BUILD_$(1))/4_1_spares.odb $(foreach rev,$(OWN_REVISIONS_$(1)),$(call own_final,$(rev)))
	@$$(RUN_NEGATIVE) floorplan$(OWN_SUFFIX_$(1)) $$(NEGATIVE)/floorplan$(OWN_SUFFIX_$(1))/result.txt \
	  --bad "$(OWN_ENV_$(1)) DDM_DATABASE=$(OWN_BUILD_$(1))/2_floorplan.odb DDM_BAD=$$(NEGATIVE)/floorplan$(OWN_SUFFIX_$(1))/bad.odb \
	    $$(PNR) tests/layout/floorplan_bad.tcl" \
	  --check "$$(RUN_CHECK) $$(NEGATIVE)/floorplan$(OWN_SUFFIX_$(1))/result.txt 'floorplan$(OWN_SUFFIX_$(1)) negative' \
	    env $(OWN_ENV_$(1)) python3 tests/layout/check_floorplan.py $$(NEGATIVE)/floorplan$(OWN_SUFFIX_$(1))/bad.odb \
	    $(foreach rev,$(OWN_REVISIONS_$(1)),$(rev)=$(call own_final,$(rev))) --spares $(OWN_BUILD_$(1))/4_1_spares.odb \
	    --result $$(NEGATIVE)/floorplan$(OWN_SUFFIX_$(1))/result.txt \
	    --label 'floorplan$(OWN_SUFFIX_$(1)) negative'" \
	  --expect "% is not 54 +- 0.5 %" --expect "die aspect 1.000 is not 1.4" \
	  $(foreach rev,$(OWN_REVISIONS_$(1)),--expect "$(rev) die")

negative-placed$(OWN_SUFFIX_$(1)): own-clear/negative/placed$(OWN_SUFFIX_$(1)) $(OWN_BUILD_$(1))/7_cts.odb
	@$$(RUN_NEGATIVE) placed$(OWN_SUFFIX_$(1)) $$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/result.txt \
	  --bad "$(OWN_ENV_$(1)) DDM_DATABASE=$(OWN_BUILD_$(1))/7_cts.odb DDM_BAD=$$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/bad.odb \
	    DDM_BAD_SETTINGS=$$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/config.tcl $$(PNR) tests/layout/placed_bad.tcl" \
	  --check "$$(RUN_CHECK) $$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/result.txt 'placed$(OWN_SUFFIX_$(1)) negative' env $(OWN_ENV_$(1)) \
	    DDM_DATABASE=$$(CURDIR)/$$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/bad.odb DDM_SETTINGS=$$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/config.tcl \
	    DDM_RESULT=$$(NEGATIVE)/placed$(OWN_SUFFIX_$(1))/result.txt DDM_LABEL='placed$(OWN_SUFFIX_$(1)) negative' \
	    $$(PNR) tests/layout/check_placed.tcl" \
	  --expect "CT1 is not flush with the south edge" --expect "port irq is on the east edge" \
	  --expect "chain 6 mixes clocks" --expect "ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1" \
	  --expect "spare group 7 is off its grid point" --expect "spare group 12 lacks spare_12_nor1"
endef
$(foreach product,$(OWN_PRODUCTS),$(eval $(call own_product_rules,$(product))))

# Wrong netlists made from the 7_cts netlist by tests/layout/netlist_bad.py, each run
# through the whole equivalence stage with a budget of 120 s per check.
# $(1) target suffix and folder, $(2) netlist_bad.py option, $(3) the run's name,
# $(4) the --expect arguments, $(5) the product (ddm if none)
define equiv_negative_rule
negative-$(1): own-clear/negative/$(1) $(OWN_BUILD_$(or $(5),ddm))/7_cts.odb $(OWN_BUILD_$(or $(5),ddm))/1_synth.v
	@$$(RUN_NEGATIVE) $(1) $$(NEGATIVE)/$(1)/result.txt \
	  --bad "DDM_CHECKPOINT=$(OWN_BUILD_$(or $(5),ddm))/7_cts.odb DDM_NETLIST=$$(CURDIR)/$$(NEGATIVE)/$(1)/layout.v $$(PNR) flow/write_netlist.tcl \
	    && python3 tests/layout/netlist_bad.py $(2) $$(NEGATIVE)/$(1)/layout.v $$(NEGATIVE)/$(1)/bad.v" \
	  --check "$$(RUN_CHECK) $$(NEGATIVE)/$(1)/result.txt '$(1) negative' $$(EQUIV) $$(NEGATIVE)/$(1)/bad.v \
	    --golden $(OWN_BUILD_$(or $(5),ddm))/1_synth.v $(OWN_DESIGN_$(or $(5),ddm)) --name $(3) --threads $$(CHECK_THREADS) --budget 120 \
	    --verdict $$(NEGATIVE)/$(1)/result.txt --label '$(1) negative'" \
	  $(4)
endef

# One gate swapped: the paired check names it at once; the proof against the RTL ends
# at its budget.
$(eval $(call equiv_negative_rule,equiv,,own_negative,--expect "of 2 checks not passed" --expect "netlist exit 1"))
$(eval $(call equiv_negative_rule,equiv-ddm64,,own_ddm64_negative,--expect "of 2 checks not passed" --expect "netlist exit 1",ddm64))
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
# release 2.0's 1_synth.v, byte for byte (sum in tests/cases/synth_sha256/release_2.0.sha256).
# The netlist is the flow's synth target, so that a changed RTL is synthesized first.
# ---------------------------------------------------------------------------------
SYNTH_SHA256 := tests/cases/synth_sha256/release_2.0.sha256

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

# ---------------------------------------------------------------------------------
# Stepping m1: the own checks of each m1 revision (base_m1, eco_m1, fast_m1), made
# from its start (base, eco, fast) by the metal-only change (mk/m1.mk). Each reads the
# change's lists beside the layout: m1_pairing.txt (the used spare flip-flop = the m1
# register) and m1_spares.txt (the used spare cells and the pins they connect).
# Results: build/own/REV/CHECK-m1.txt for check-CHECK-m1-REV, build/own/REV_m1/CHECK.txt
# for the scan, reset and clock checks (tests/signoff_summary.py, result_path).
# ---------------------------------------------------------------------------------
M1_CHECK_REVS := base eco fast
M1_GOLDEN := $(CURDIR)/build/ddm_m1/1_synth.v
M1_DESIGN := design_m1.json
m1_db = $(CURDIR)/build/ddm/$(1)_m1/final.odb
m1_gds = $(CURDIR)/build/ddm/$(1)_m1/final.gds
m1_pairing = $(CURDIR)/build/ddm/$(1)_m1/m1_pairing.txt
m1_spares = $(CURDIR)/build/ddm/$(1)_m1/m1_spares.txt
# the kit's layer properties, whose order of layers gives those below Metal1
KIT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS := $(PYTHON_EXE) tests/layout/check_masks.py

.PHONY: $(foreach rev,$(M1_CHECK_REVS),equiv-m1-$(rev) check-equiv-m1-$(rev) check-placed-m1-$(rev) \
	check-masks-m1-$(rev) test-scan-$(rev)_m1 test-reset-$(rev)_m1 check-clocks-$(rev)_m1) \
	negative-equiv-m1-unlisted negative-equiv-m1-golden negative-placed-m1 negative-masks

# $(1) start revision
define m1_check_rules
# Equivalence (DR-17): the layout against the m1 reference netlist and the m1 RTL, the
# spare of the pairing list paired with the m1 register, every other spare unread.
equiv-m1-$(1): check-equiv-m1-$(1)

check-equiv-m1-$(1): own-clear/$(1)/equiv-m1 $$(call m1_db,$(1)) $$(call m1_pairing,$(1)) $$(M1_GOLDEN)
	@$$(RUN_CHECK) $$(OWN)/$(1)/equiv-m1.txt "equiv-m1 $(1)" $$(EQUIV) $$(call m1_db,$(1)) --golden $$(M1_GOLDEN) \
	  --design $$(M1_DESIGN) --pairing $$(call m1_pairing,$(1)) --name own_m1_$(1) --threads $$(CHECK_THREADS) \
	  --verdict $$(OWN)/$(1)/equiv-m1.txt --label "equiv-m1 $(1)"

# Placed design (DR-18): the tie-and-open rule for every spare that m1_spares.txt does
# not list, the listed ones off their ties with the pins and nets listed
check-placed-m1-$(1): own-clear/$(1)/placed-m1 $$(call m1_db,$(1)) $$(call m1_spares,$(1))
	@$$(RUN_CHECK) $$(OWN)/$(1)/placed-m1.txt "placed-m1 $(1)" env $$(OWN_ENV_ddm) DDM_DATABASE=$$(call m1_db,$(1)) \
	  DDM_SETTINGS=flow/config.tcl DDM_USED_SPARES=$$(call m1_spares,$(1)) DDM_RESULT=$$(OWN)/$(1)/placed-m1.txt \
	  DDM_LABEL="placed-m1 $(1)" $$(PNR) tests/layout/check_placed.tcl

# Masks: the layers below Metal1 of the m1 GDS equal those of its start's GDS
check-masks-m1-$(1): own-clear/$(1)/masks-m1 $$(call m1_gds,$(1)) $(CURDIR)/build/ddm/$(1)/final.gds
	@$$(RUN_CHECK) $$(OWN)/$(1)/masks-m1.txt "masks-m1 $(1)" $$(MASKS) $(CURDIR)/build/ddm/$(1)/final.gds \
	  $$(call m1_gds,$(1)) --lyp $$(KIT_LYP) --threads $$(CHECK_THREADS) --result $$(OWN)/$(1)/masks-m1.txt \
	  --label "masks-m1 $(1)"

# Scan flush and the four-state reset check of the m1 revision; the reset check takes
# the used spare flip-flop as a functional register (tests/reset/spares.py --used)
test-scan-$(1)_m1: $$(call m1_db,$(1))
	bash tests/scan/run.sh $(1)_m1 $$(OWN)/$(1)_m1/scan.txt $$(call m1_db,$(1))

test-reset-$(1)_m1: $$(call m1_db,$(1)) $$(call m1_pairing,$(1))
	DDM_USED_SPARES=$$(call m1_pairing,$(1)) bash tests/reset/run.sh $(1)_m1 $$(OWN)/$(1)_m1/reset.txt $$(call m1_db,$(1))
endef
$(foreach rev,$(M1_CHECK_REVS),$(eval $(call m1_check_rules,$(rev))))

# clock insertion delay and skew of the m1 revisions
$(foreach rev,$(M1_CHECK_REVS),$(eval $(call clocks_rule,$(rev)_m1,$(call m1_db,$(rev)),$(OWN_ENV_ddm))))

# An unlisted spare read: spare_0_ff's output into a gate of the stream unit in the
# base_m1 netlist, with base_m1's pairing list
negative-equiv-m1-unlisted: own-clear/negative/equiv-m1-unlisted $(call m1_db,base) $(call m1_pairing,base) $(M1_GOLDEN)
	@$(RUN_NEGATIVE) equiv-m1-unlisted $(NEGATIVE)/equiv-m1-unlisted/result.txt \
	  --bad "DDM_CHECKPOINT=$(call m1_db,base) DDM_NETLIST=$(CURDIR)/$(NEGATIVE)/equiv-m1-unlisted/layout.v $(PNR) flow/write_netlist.tcl \
	    && python3 tests/layout/netlist_bad.py --spare-ff $(NEGATIVE)/equiv-m1-unlisted/layout.v $(NEGATIVE)/equiv-m1-unlisted/bad.v" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/equiv-m1-unlisted/result.txt 'equiv-m1-unlisted negative' $(EQUIV) \
	    $(NEGATIVE)/equiv-m1-unlisted/bad.v --golden $(M1_GOLDEN) --design $(M1_DESIGN) --pairing $(call m1_pairing,base) \
	    --name own_negative_m1_unlisted --threads $(CHECK_THREADS) --budget 120 \
	    --verdict $(NEGATIVE)/equiv-m1-unlisted/result.txt --label 'equiv-m1-unlisted negative'" \
	  --expect "spare_0_ff is read in functional mode" --expect "of 2 checks not passed"

# The base_m1 layout against the first stepping's reference netlist and RTL
# (build/ddm/1_synth.v, design.json), with base_m1's pairing list
negative-equiv-m1-golden: own-clear/negative/equiv-m1-golden $(call m1_db,base) $(call m1_pairing,base) $(DB_SYNTH)
	@$(RUN_NEGATIVE) equiv-m1-golden $(NEGATIVE)/equiv-m1-golden/result.txt \
	  --bad "DDM_CHECKPOINT=$(call m1_db,base) DDM_NETLIST=$(CURDIR)/$(NEGATIVE)/equiv-m1-golden/layout.v $(PNR) flow/write_netlist.tcl \
	    && echo 'equiv_m1_golden_bad: the base_m1 netlist, to be checked against build/ddm/1_synth.v and design.json'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/equiv-m1-golden/result.txt 'equiv-m1-golden negative' $(EQUIV) \
	    $(NEGATIVE)/equiv-m1-golden/layout.v --golden $(DB_SYNTH) --design design.json --pairing $(call m1_pairing,base) \
	    --name own_negative_m1_golden --threads $(CHECK_THREADS) --budget 120 \
	    --verdict $(NEGATIVE)/equiv-m1-golden/result.txt --label 'equiv-m1-golden negative'" \
	  --expect "the golden netlist holds 0 flip-flops named u_apb.ie_binsat" --expect "2 of 2 checks not passed" \
	  --expect "rtl exit 1"

# A copy of base_m1 with an unlisted spare off its tie, and a copy of its list that
# names a spare still on its ties (tests/layout/placed_m1_bad.tcl)
negative-placed-m1: own-clear/negative/placed-m1 $(call m1_db,base) $(call m1_spares,base)
	@$(RUN_NEGATIVE) placed-m1 $(NEGATIVE)/placed-m1/result.txt \
	  --bad "DDM_DATABASE=$(call m1_db,base) DDM_USED_SPARES=$(call m1_spares,base) DDM_BAD=$(NEGATIVE)/placed-m1/bad.odb \
	    DDM_BAD_SPARES=$(NEGATIVE)/placed-m1/m1_spares.txt $(PNR) tests/layout/placed_m1_bad.tcl" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/placed-m1/result.txt 'placed-m1 negative' env $(OWN_ENV_ddm) DDM_DATABASE=$(CURDIR)/$(NEGATIVE)/placed-m1/bad.odb \
	    DDM_SETTINGS=flow/config.tcl DDM_USED_SPARES=$(NEGATIVE)/placed-m1/m1_spares.txt DDM_RESULT=$(NEGATIVE)/placed-m1/result.txt \
	    DDM_LABEL='placed-m1 negative' $(PNR) tests/layout/check_placed.tcl" \
	  --expect "spare_0_nand0/A is not on a tie cell of spare group 0 and is not in the list of used spares" \
	  --expect "spare_1_buf is listed as used but all its inputs are on its ties and its outputs open"

# A copy of the base_m1 GDS with one standard cell moved by one site
# (tests/layout/masks_bad.py), against the base GDS
negative-masks: own-clear/negative/masks $(call m1_gds,base) $(CURDIR)/build/ddm/base/final.gds
	@$(RUN_NEGATIVE) masks $(NEGATIVE)/masks/result.txt \
	  --bad "$(PYTHON_EXE) tests/layout/masks_bad.py $(call m1_gds,base) $(NEGATIVE)/masks/bad.gds" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/masks/result.txt 'masks negative' $(MASKS) $(CURDIR)/build/ddm/base/final.gds \
	    $(NEGATIVE)/masks/bad.gds --lyp $(KIT_LYP) --threads $(CHECK_THREADS) --result $(NEGATIVE)/masks/result.txt \
	    --label 'masks negative'" \
	  --expect "differ" --expect "Activ 1/0"

# all own checks of this file, and all their negative tests

# ---------------------------------------------------------------------------------
# The m1 reference netlist: the RTL with the define DDM_M1 synthesizes to release
# 3.0's build/ddm_m1/1_synth.v, byte for byte (sum in
# tests/cases/synth_sha256/m1_release_3.0.sha256), so that the m1 revisions stay release 3.0's.
# ---------------------------------------------------------------------------------
SYNTH_M1_SHA256 := tests/cases/synth_sha256/m1_release_3.0.sha256
# the synth-m1 target of mk/m1.mk, which is read after this file
SYNTH_M1_NETLIST := build/ddm_m1/1_synth.v

.PHONY: check-synth-m1-sha256 negative-synth-m1-sha256

check-synth-m1-sha256: own-clear/all/synth-m1-sha256 $(SYNTH_M1_NETLIST)
	@$(RUN_CHECK) $(OWN)/all/synth-m1-sha256.txt "synth-m1-sha256 all" python3 tests/layout/check_synth_sha256.py \
	  $(SYNTH_M1_SHA256) $(SYNTH_M1_NETLIST) --release 3.0 --result $(OWN)/all/synth-m1-sha256.txt --label "synth-m1-sha256 all"

# A copy of the netlist with one cell changed (the first sg13g2_inv_1 made sg13g2_inv_2)
negative-synth-m1-sha256: own-clear/negative/synth-m1-sha256 $(SYNTH_M1_NETLIST)
	@$(RUN_NEGATIVE) synth-m1-sha256 $(NEGATIVE)/synth-m1-sha256/result.txt \
	  --bad "sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(SYNTH_M1_NETLIST) > $(NEGATIVE)/synth-m1-sha256/1_synth.v \
	    && ! cmp -s $(SYNTH_M1_NETLIST) $(NEGATIVE)/synth-m1-sha256/1_synth.v && echo 'synth_m1_sha256_bad: first sg13g2_inv_1 made sg13g2_inv_2'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/synth-m1-sha256/result.txt 'synth-m1-sha256 negative' python3 tests/layout/check_synth_sha256.py \
	    $(SYNTH_M1_SHA256) $(NEGATIVE)/synth-m1-sha256/1_synth.v --release 3.0 --result $(NEGATIVE)/synth-m1-sha256/result.txt \
	    --label 'synth-m1-sha256 negative'" \
	  --expect "which is not release 3.0's 7c12187e"

# ---------------------------------------------------------------------------------
# The derivative's reference netlist: the RTL with the defines DDM_LAGS64 and DDM_M1
# synthesizes to release 4.0's build/ddm64/1_synth.v, byte for byte (sum in
# tests/cases/synth_sha256/ddm64_release_4.0.sha256), so that ddm64_base and ddm64_eco
# stay release 4.0's. Its synthesis runs in a make with PRODUCT=ddm64, as its flow does.
# ---------------------------------------------------------------------------------
SYNTH_DDM64_SHA256 := tests/cases/synth_sha256/ddm64_release_4.0.sha256
SYNTH_DDM64_NETLIST := build/ddm64/1_synth.v

.PHONY: synth-ddm64 check-synth-ddm64-sha256 negative-synth-ddm64-sha256

synth-ddm64:
	@$(MAKE) --no-print-directory PRODUCT=ddm64 synth

check-synth-ddm64-sha256: own-clear/all/synth-ddm64-sha256 synth-ddm64
	@$(RUN_CHECK) $(OWN)/all/synth-ddm64-sha256.txt "synth-ddm64-sha256 all" python3 tests/layout/check_synth_sha256.py \
	  $(SYNTH_DDM64_SHA256) $(SYNTH_DDM64_NETLIST) --release 4.0 --result $(OWN)/all/synth-ddm64-sha256.txt \
	  --label "synth-ddm64-sha256 all"

# A copy of the netlist with one cell changed (the first sg13g2_inv_1 made sg13g2_inv_2)
negative-synth-ddm64-sha256: own-clear/negative/synth-ddm64-sha256 synth-ddm64
	@$(RUN_NEGATIVE) synth-ddm64-sha256 $(NEGATIVE)/synth-ddm64-sha256/result.txt \
	  --bad "sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(SYNTH_DDM64_NETLIST) > $(NEGATIVE)/synth-ddm64-sha256/1_synth.v \
	    && ! cmp -s $(SYNTH_DDM64_NETLIST) $(NEGATIVE)/synth-ddm64-sha256/1_synth.v && echo 'synth_derivative_bad: first sg13g2_inv_1 made sg13g2_inv_2'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/synth-ddm64-sha256/result.txt 'synth-ddm64-sha256 negative' python3 tests/layout/check_synth_sha256.py \
	    $(SYNTH_DDM64_SHA256) $(NEGATIVE)/synth-ddm64-sha256/1_synth.v --release 4.0 --result $(NEGATIVE)/synth-ddm64-sha256/result.txt \
	    --label 'synth-ddm64-sha256 negative'" \
	  --expect "which is not release 4.0's 24a94da6"

# ---------------------------------------------------------------------------------
# The m2 reference netlists: the RTL with the define DDM_M2 synthesizes to release
# 6.1's build/ddm_m2/1_synth.v, and with DDM_LAGS64 and DDM_M2 to its
# build/ddm64_m2/1_synth.v, byte for byte (sums in tests/cases/synth_sha256/), so that
# the five m2 revisions stay release 6.1's. The netlists are the synth-m2 targets of
# mk/m2.mk.
# ---------------------------------------------------------------------------------
SYNTH_M2_SHA256 := tests/cases/synth_sha256/m2_release_6.1.sha256
SYNTH_M2_NETLIST := build/ddm_m2/1_synth.v
SYNTH_DDM64_M2_SHA256 := tests/cases/synth_sha256/ddm64_m2_release_6.1.sha256
SYNTH_DDM64_M2_NETLIST := build/ddm64_m2/1_synth.v

.PHONY: check-synth-m2-sha256 negative-synth-m2-sha256 check-synth-ddm64-m2-sha256 negative-synth-ddm64-m2-sha256

check-synth-m2-sha256: own-clear/all/synth-m2-sha256 $(SYNTH_M2_NETLIST)
	@$(RUN_CHECK) $(OWN)/all/synth-m2-sha256.txt "synth-m2-sha256 all" python3 tests/layout/check_synth_sha256.py \
	  $(SYNTH_M2_SHA256) $(SYNTH_M2_NETLIST) --release 6.1 --result $(OWN)/all/synth-m2-sha256.txt --label "synth-m2-sha256 all"

# A copy of the netlist with one cell changed (the first sg13g2_inv_1 made sg13g2_inv_2)
negative-synth-m2-sha256: own-clear/negative/synth-m2-sha256 $(SYNTH_M2_NETLIST)
	@$(RUN_NEGATIVE) synth-m2-sha256 $(NEGATIVE)/synth-m2-sha256/result.txt \
	  --bad "sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(SYNTH_M2_NETLIST) > $(NEGATIVE)/synth-m2-sha256/1_synth.v \
	    && ! cmp -s $(SYNTH_M2_NETLIST) $(NEGATIVE)/synth-m2-sha256/1_synth.v && echo 'synth_stepping_bad: first sg13g2_inv_1 made sg13g2_inv_2'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/synth-m2-sha256/result.txt 'synth-m2-sha256 negative' python3 tests/layout/check_synth_sha256.py \
	    $(SYNTH_M2_SHA256) $(NEGATIVE)/synth-m2-sha256/1_synth.v --release 6.1 --result $(NEGATIVE)/synth-m2-sha256/result.txt \
	    --label 'synth-m2-sha256 negative'" \
	  --expect "which is not release 6.1's e03ea968"

check-synth-ddm64-m2-sha256: own-clear/all/synth-ddm64-m2-sha256 $(SYNTH_DDM64_M2_NETLIST)
	@$(RUN_CHECK) $(OWN)/all/synth-ddm64-m2-sha256.txt "synth-ddm64-m2-sha256 all" python3 tests/layout/check_synth_sha256.py \
	  $(SYNTH_DDM64_M2_SHA256) $(SYNTH_DDM64_M2_NETLIST) --release 6.1 --result $(OWN)/all/synth-ddm64-m2-sha256.txt \
	  --label "synth-ddm64-m2-sha256 all"

# A copy of the netlist with one cell changed (the first sg13g2_inv_1 made sg13g2_inv_2)
negative-synth-ddm64-m2-sha256: own-clear/negative/synth-ddm64-m2-sha256 $(SYNTH_DDM64_M2_NETLIST)
	@$(RUN_NEGATIVE) synth-ddm64-m2-sha256 $(NEGATIVE)/synth-ddm64-m2-sha256/result.txt \
	  --bad "sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(SYNTH_DDM64_M2_NETLIST) > $(NEGATIVE)/synth-ddm64-m2-sha256/1_synth.v \
	    && ! cmp -s $(SYNTH_DDM64_M2_NETLIST) $(NEGATIVE)/synth-ddm64-m2-sha256/1_synth.v \
	    && echo 'synth_derivative_stepping_bad: first sg13g2_inv_1 made sg13g2_inv_2'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/synth-ddm64-m2-sha256/result.txt 'synth-ddm64-m2-sha256 negative' \
	    python3 tests/layout/check_synth_sha256.py $(SYNTH_DDM64_M2_SHA256) $(NEGATIVE)/synth-ddm64-m2-sha256/1_synth.v \
	    --release 6.1 --result $(NEGATIVE)/synth-ddm64-m2-sha256/result.txt --label 'synth-ddm64-m2-sha256 negative'" \
	  --expect "which is not release 6.1's fd81ecea"

# ---------------------------------------------------------------------------------
# Stepping m2: the own checks of each m2 revision, made from its start by the
# metal-only change (mk/m2.mk): base_m2 from base_m1, eco_m2 from eco_m1, fast_m2 from
# fast_m1, ddm64_base_m2 from ddm64_base, ddm64_eco_m2 from ddm64_eco. Each reads the
# change's lists beside the layout, m2_pairing.txt (every used spare flip-flop = the
# register of the m2 reference netlist that it holds, the m1 one included) and
# m2_spares.txt (the used spare cells and the pins they connect).
# Results: build/own/REV/CHECK.txt for check-CHECK-REV and test-CHECK-REV.
# ---------------------------------------------------------------------------------
M2_CHECK_REVS := base_m2 eco_m2 fast_m2 ddm64_base_m2 ddm64_eco_m2
M2_CHECK_START_base_m2 := base_m1
M2_CHECK_START_eco_m2 := eco_m1
M2_CHECK_START_fast_m2 := fast_m1
M2_CHECK_START_ddm64_base_m2 := ddm64_base
M2_CHECK_START_ddm64_eco_m2 := ddm64_eco
# reference netlist and design file of each product's stepping m2
M2_CHECK_GOLDEN_ddm := $(CURDIR)/build/ddm_m2/1_synth.v
M2_CHECK_GOLDEN_ddm64 := $(CURDIR)/build/ddm64_m2/1_synth.v
M2_CHECK_DESIGN_ddm := design_m2.json
M2_CHECK_DESIGN_ddm64 := design_ddm64_m2.json
# files of a revision's layout folder: $(1) revision, $(2) file
m2_check_file = $(dir $(call own_final,$(1)))$(2)
M2_CHECK_PAIRING := m2_pairing.txt
M2_CHECK_SPARES := m2_spares.txt

M2_OWN_TARGETS = $(foreach rev,$(M2_CHECK_REVS),check-equiv-$(rev) check-placed-$(rev) check-masks-$(rev) \
	test-scan-$(rev) test-reset-$(rev) check-clocks-$(rev))

.PHONY: $(M2_OWN_TARGETS) negative-equiv-m2-golden test-reset-m2_rtl test-reset-ddm64_m2_rtl

# A list without entries is given to no check: the equivalence refuses an empty
# pairing list, and a revision whose change takes no spare flip-flop has one.
# $(1) revision, $(2) product
define m2_check_rules
# Equivalence: the layout against the m2 reference netlist and the m2 RTL, the spares
# of the pairing list paired with their registers, every other spare unread
check-equiv-$(1): own-clear/$(1)/equiv $$(call own_final,$(1)) $$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING)) $$(M2_CHECK_GOLDEN_$(2))
	@set --; if grep -q '^[^#]' $$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING)); then set -- --pairing $$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING)); fi; \
	$$(RUN_CHECK) $$(OWN)/$(1)/equiv.txt "equiv $(1)" $$(EQUIV) $$(call own_final,$(1)) --golden $$(M2_CHECK_GOLDEN_$(2)) \
	  --design $$(M2_CHECK_DESIGN_$(2)) "$$$$@" --name own_$(1) --threads $$(CHECK_THREADS) \
	  --verdict $$(OWN)/$(1)/equiv.txt --label "equiv $(1)"

# Placed design: the tie-and-open rule for every spare that m2_spares.txt does not
# list, the listed ones off their ties with the pins and nets listed
check-placed-$(1): own-clear/$(1)/placed $$(call own_final,$(1)) $$(call m2_check_file,$(1),$$(M2_CHECK_SPARES))
	@$$(RUN_CHECK) $$(OWN)/$(1)/placed.txt "placed $(1)" env $$(OWN_ENV_$(2)) DDM_DATABASE=$$(call own_final,$(1)) \
	  DDM_SETTINGS=flow/config.tcl DDM_USED_SPARES=$$(call m2_check_file,$(1),$$(M2_CHECK_SPARES)) DDM_RESULT=$$(OWN)/$(1)/placed.txt \
	  DDM_LABEL="placed $(1)" $$(PNR) tests/layout/check_placed.tcl

# Masks: the layers below Metal1 equal those of the start's GDS; the metal and via
# layers that differ from it are listed
check-masks-$(1): own-clear/$(1)/masks $$(call m2_check_file,$(1),final.gds) $$(call m2_check_file,$$(M2_CHECK_START_$(1)),final.gds)
	@$$(RUN_CHECK) $$(OWN)/$(1)/masks.txt "masks $(1)" $$(MASKS) $$(call m2_check_file,$$(M2_CHECK_START_$(1)),final.gds) \
	  $$(call m2_check_file,$(1),final.gds) --lyp $$(KIT_LYP) --threads $$(CHECK_THREADS) --result $$(OWN)/$(1)/masks.txt \
	  --label "masks $(1)"

# Scan flush, and the four-state reset check with the used spare flip-flops taken as
# functional registers
test-scan-$(1): $$(call own_final,$(1))
	bash tests/scan/run.sh $(1) $$(OWN)/$(1)/scan.txt $$(call own_final,$(1))

test-reset-$(1): $$(call own_final,$(1)) $$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING))
	if grep -q '^[^#]' $$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING)); then export DDM_USED_SPARES=$$(call m2_check_file,$(1),$$(M2_CHECK_PAIRING)); fi; \
	bash tests/reset/run.sh $(1) $$(OWN)/$(1)/reset.txt $$(call own_final,$(1))

$$(eval $$(call clocks_rule,$(1),$$(call own_final,$(1)),$$(OWN_ENV_$(2))))
endef
$(foreach rev,$(M2_CHECK_REVS),$(eval $(call m2_check_rules,$(rev),$(call own_product,$(rev)))))

# four-state reset check of the m2 RTL of each product (design_m2.json,
# design_ddm64_m2.json)
test-reset-m2_rtl:
	bash tests/reset/run.sh m2_rtl $(OWN)/m2_rtl/reset.txt

test-reset-ddm64_m2_rtl:
	bash tests/reset/run.sh ddm64_m2_rtl $(OWN)/ddm64_m2_rtl/reset.txt

# The base_m2 layout against stepping m1's reference netlist and RTL
# (build/ddm_m1/1_synth.v, design_m1.json), with base_m2's pairing list: the stepping's
# logic must show in both checks
negative-equiv-m2-golden: own-clear/negative/equiv-m2-golden $(call own_final,base_m2) $(call m2_check_file,base_m2,$(M2_CHECK_PAIRING)) $(M1_GOLDEN)
	@$(RUN_NEGATIVE) equiv-m2-golden $(NEGATIVE)/equiv-m2-golden/result.txt \
	  --bad "DDM_CHECKPOINT=$(call own_final,base_m2) DDM_NETLIST=$(CURDIR)/$(NEGATIVE)/equiv-m2-golden/layout.v $(PNR) flow/write_netlist.tcl \
	    && echo 'equiv_m2_golden_bad: the base_m2 netlist, to be checked against build/ddm_m1/1_synth.v and design_m1.json'" \
	  --check "$(RUN_CHECK) $(NEGATIVE)/equiv-m2-golden/result.txt 'equiv-m2-golden negative' $(EQUIV) \
	    $(NEGATIVE)/equiv-m2-golden/layout.v --golden $(M1_GOLDEN) --design $(M1_DESIGN) --pairing $(call m2_check_file,base_m2,$(M2_CHECK_PAIRING)) \
	    --name own_negative_m2_golden --threads $(CHECK_THREADS) --budget 120 \
	    --verdict $(NEGATIVE)/equiv-m2-golden/result.txt --label 'equiv-m2-golden negative'" \
	  --expect "2 of 2 checks not passed" --expect "netlist exit 1" --expect "rtl exit 1"
