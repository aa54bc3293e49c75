# -----------------------------------------------------------------------------
# mk/sim.mk: simulations, scan flush test and reset check
# -----------------------------------------------------------------------------
.PHONY: test-units test-bench test-bench-verilator test-scan test-scan-base test-scan-eco test-scan-fast \
        test-reset-rtl test-reset-base test-reset-eco test-reset-fast negative-scan negative-reset negative-reset-spare \
        negative-fft-sat synth-units cases negative-m1-meet \
        test-scan-ddm64_base test-scan-ddm64_eco negative-scan-ddm64 test-reset-rtl-ddm64 test-reset-ddm64_base \
        test-reset-ddm64_eco negative-reset-ddm64 negative-reset-spare-ddm64 \
        test-reset-length test-reset-length-ddm64 negative-reset-length \
        test-reset-length-m2 test-reset-length-ddm64-m2 negative-reset-length-m2 test-e2-m2 test-e2-ddm64-m2 \
        negative-e2 errata-e2-m1

# simulator command for the scripts
export DDM_SIM := $(SIM)

# routed databases, named by path: these targets never start a flow stage
SIM_BASE_DB := $(CURDIR)/build/ddm/base/final.odb
SIM_ECO_DB := $(CURDIR)/build/ddm/eco/final.odb
SIM_FAST_DB := $(CURDIR)/build/ddm/fast/final.odb
SIM_DDM64_BASE_DB := $(CURDIR)/build/ddm64/base/final.odb
SIM_DDM64_ECO_DB := $(CURDIR)/build/ddm64/eco/final.odb
OWN := build/own

# unit tests
test-units:
	bash tests/unit/sim/run.sh
	bash tests/unit/front/run.sh
	bash tests/unit/fft/run.sh
	bash tests/unit/back/run.sh
	bash tests/unit/apb/run.sh

# block bench: four-state, then as the sign-off runs it
test-bench:
	bash tb/run.sh
	bash tb/run.sh --verilator

test-bench-verilator:
	bash tb/run.sh --verilator

# scan flush test
test-scan: test-scan-base

test-scan-base: $(SIM_BASE_DB)
	bash tests/scan/run.sh base $(OWN)/base/scan.txt $(SIM_BASE_DB)

test-scan-eco: $(SIM_ECO_DB)
	bash tests/scan/run.sh eco $(OWN)/eco/scan.txt $(SIM_ECO_DB)

test-scan-fast: $(SIM_FAST_DB)
	bash tests/scan/run.sh fast $(OWN)/fast/scan.txt $(SIM_FAST_DB)

negative-scan: $(SIM_BASE_DB)
	bash tests/scan/negative.sh

# the derivative ddm64
test-scan-ddm64_base: $(SIM_DDM64_BASE_DB)
	bash tests/scan/run.sh ddm64_base $(OWN)/ddm64_base/scan.txt $(SIM_DDM64_BASE_DB)

test-scan-ddm64_eco: $(SIM_DDM64_ECO_DB)
	bash tests/scan/run.sh ddm64_eco $(OWN)/ddm64_eco/scan.txt $(SIM_DDM64_ECO_DB)

negative-scan-ddm64: $(SIM_DDM64_BASE_DB)
	bash tests/scan/negative.sh ddm64_base

# four-state reset check
test-reset-rtl:
	bash tests/reset/run.sh rtl $(OWN)/rtl/reset.txt

test-reset-base: $(SIM_BASE_DB)
	bash tests/reset/run.sh base $(OWN)/base/reset.txt $(SIM_BASE_DB)

test-reset-eco: $(SIM_ECO_DB)
	bash tests/reset/run.sh eco $(OWN)/eco/reset.txt $(SIM_ECO_DB)

test-reset-fast: $(SIM_FAST_DB)
	bash tests/reset/run.sh fast $(OWN)/fast/reset.txt $(SIM_FAST_DB)

negative-reset:
	bash tests/reset/negative.sh irq

# a spare flip-flop of the routed base on the other domain's reset tree
negative-reset-spare: $(SIM_BASE_DB)
	bash tests/reset/negative.sh spare

# The derivative ddm64: its RTL with the defines of design_ddm64.json, and its routed
# revisions. No spare cell is used in them, so no list of used spares is given.
test-reset-rtl-ddm64:
	bash tests/reset/run.sh ddm64_rtl $(OWN)/ddm64/reset-rtl.txt

test-reset-ddm64_base: $(SIM_DDM64_BASE_DB)
	bash tests/reset/run.sh ddm64_base $(OWN)/ddm64_base/reset.txt $(SIM_DDM64_BASE_DB)

test-reset-ddm64_eco: $(SIM_DDM64_ECO_DB)
	bash tests/reset/run.sh ddm64_eco $(OWN)/ddm64_eco/reset.txt $(SIM_DDM64_ECO_DB)

negative-reset-ddm64:
	bash tests/reset/negative.sh irq ddm64

negative-reset-spare-ddm64: $(SIM_DDM64_BASE_DB)
	bash tests/reset/negative.sh spare ddm64

# Resets at their minimum length across the crossings (tests/reset/length.sh), on the
# RTL of design_m1.json and of the derivative: simulations side by side
RESET_LENGTH_JOBS := 4

test-reset-length:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length.sh m1 $(OWN)/rtl/reset-length.txt

test-reset-length-ddm64:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length.sh ddm64 $(OWN)/ddm64/reset-length.txt

# the command channel's pclk half no longer cleared by the clk reset
negative-reset-length:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length_negative.sh

# Stepping m2 (design_m2.json, design_ddm64_m2.json): the same check with no erratum
# excepted, limits L1 and L2 at their bounds
test-reset-length-m2:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length.sh m2 $(OWN)/m2/reset-length.txt

test-reset-length-ddm64-m2:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length.sh ddm64-m2 $(OWN)/ddm64_m2/reset-length.txt

# stepping m2's PSLVERR term for a transfer set up in reset cut
negative-reset-length-m2:
	DDM_RESET_LENGTH_JOBS=$(RESET_LENGTH_JOBS) bash tests/reset/length_negative.sh m2

# APB transfers, START and STOP in every pclk cycle around each reset (tests/reset/e2.sh)
E2_JOBS := 3

test-e2-m2:
	DDM_E2_JOBS=$(E2_JOBS) bash tests/reset/e2.sh m2 $(OWN)/m2/e2.txt

test-e2-ddm64-m2:
	DDM_E2_JOBS=$(E2_JOBS) bash tests/reset/e2.sh ddm64-m2 $(OWN)/ddm64_m2/e2.txt

# the same cases on the m2 RTL with its PSLVERR term or its refusal on clk_up cut
negative-e2:
	DDM_E2_JOBS=$(E2_JOBS) bash tests/reset/e2_negative.sh

# Erratum E2 reproduced on the released RTL of both products: passes only when the same
# cases fail the stepping m2 specification as the erratum states. An expected failure of
# the released revisions, outside their sign-off runs.
errata-e2-m1:
	DDM_E2_JOBS=$(E2_JOBS) bash tests/reset/e2.sh m1 $(OWN)/errata/e2-m1.txt
	DDM_E2_JOBS=$(E2_JOBS) bash tests/reset/e2.sh ddm64 $(OWN)/errata/e2-ddm64.txt

# trial synthesis of the units (outside the tests)
synth-units:
	bash tools/unit/synth_array.sh
	$(SYNTH) tools/unit/synth_fft.tcl ddm_fft build/unit_fft/synth
	$(SYNTH) tools/unit/synth_fft.tcl ddm_power build/unit_fft/synth_power

# The FFT_SAT stall case on the ddm_nci of before its fix (096c4c1) must fail
# (doc/verification.rst, case E).
negative-fft-sat:
	@rm -rf build/oldrtl && mkdir -p build/oldrtl/tests/unit
	@cp -r rtl tb tools design.json build/oldrtl/ && cp -r tests/unit/models build/oldrtl/tests/unit/
	@ln -s $(CURDIR)/tests/cases build/oldrtl/tests/cases
	@git show 096c4c1~1:rtl/ddm_nci.v > build/oldrtl/rtl/ddm_nci.v
	@cd build/oldrtl && BUILD=$(CURDIR)/build/oldrtl/obj bash tb/run.sh fullscale > $(CURDIR)/build/oldrtl/run.log 2>&1; \
	if grep -q 'BENCH FAIL cycle .*APB read 0x008' $(CURDIR)/build/oldrtl/run.log; then \
	  echo "PASS negative-fft-sat: the old ddm_nci fails the stall case: $$(grep -m1 'BENCH FAIL' $(CURDIR)/build/oldrtl/run.log)"; \
	else echo "FAIL negative-fft-sat: no BENCH FAIL on the status read (build/oldrtl/run.log)"; tail -5 $(CURDIR)/build/oldrtl/run.log; exit 1; fi

# Bench cases: the model writes every run into tests/cases/ (model/gen_cases.py;
# base runs for design.json, m1_* runs for design_m1.json, l64_* runs for design_ddm64.json).
cases:
	python3 model/gen_cases.py --stepping all

# Run m1_irq clears BIN_SAT in the pclk cycle in which its event sets it
# (MEET_BIN_SAT in model/gen_cases.py, doc/verification.rst section 12.3). On a copy of
# the RTL in which the clear wins over the set, the run must fail at its STATUS read:
# so the write does meet the event, and the bench checks "set wins".
M1_MEET := build/m1_meet
M1_SRAM := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
negative-m1-meet:
	@rm -rf $(M1_MEET) && mkdir -p $(M1_MEET)/rtl
	@cp rtl/*.v $(M1_MEET)/rtl/
	@sed -i 's/sticky <= (sticky & ~clear) | ev_set;/sticky <= (sticky | ev_set) \& ~clear;/' $(M1_MEET)/rtl/ddm_apb.v
	@grep -q 'sticky <= (sticky | ev_set) & ~clear;' $(M1_MEET)/rtl/ddm_apb.v || \
	  { echo "FAIL negative-m1-meet: the clear-wins patch did not apply to rtl/ddm_apb.v"; exit 1; }
	@verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL +define+DDM_M1 --top-module ddm_tb --Mdir $(M1_MEET)/obj -o sim \
	  $(M1_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(M1_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  tests/unit/models/sg13g2_slgcp_1.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design_m1.json"))["files"]))' | sed 's|rtl/|$(M1_MEET)/rtl/|g') \
	  tb/ddm_tb.sv > $(M1_MEET)/build.log 2>&1 || { tail -20 $(M1_MEET)/build.log; echo "FAIL negative-m1-meet: build"; exit 1; }
	@$(M1_MEET)/obj/sim +test=m1_irq +period_ns=8.4268 > $(M1_MEET)/run.log 2>&1; \
	if grep -q 'BENCH FAIL cycle .*APB read 0x008' $(M1_MEET)/run.log && ! grep -q '^BENCH PASS' $(M1_MEET)/run.log; then \
	  echo "PASS negative-m1-meet: with the clear winning, m1_irq fails: $$(grep -m1 'BENCH FAIL' $(M1_MEET)/run.log)"; \
	else echo "FAIL negative-m1-meet: no BENCH FAIL on the STATUS read ($(M1_MEET)/run.log)"; tail -5 $(M1_MEET)/run.log; exit 1; fi
