# -----------------------------------------------------------------------------
# mk/sim.mk: simulations, scan flush test and reset check
# -----------------------------------------------------------------------------
.PHONY: test-units test-bench test-bench-verilator test-scan test-scan-base test-scan-eco test-scan-fast \
        test-reset-rtl test-reset-base test-reset-eco test-reset-fast negative-scan negative-reset negative-reset-spare \
        negative-fft-sat synth-units

# simulator command for the scripts
export DDM_SIM := $(SIM)

# routed databases, named by path: these targets never start a flow stage
SIM_BASE_DB := $(CURDIR)/build/ddm/base/final.odb
SIM_ECO_DB := $(CURDIR)/build/ddm/eco/final.odb
SIM_FAST_DB := $(CURDIR)/build/ddm/fast/final.odb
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
