# -----------------------------------------------------------------------------
# mk/sim.mk: simulations, scan flush test and reset check
# -----------------------------------------------------------------------------
.PHONY: test-units test-bench test-bench-verilator test-scan test-scan-base test-scan-eco \
        test-reset-rtl test-reset-base test-reset-eco negative-scan negative-reset synth-units

# simulator command for the scripts
export DDM_SIM := $(SIM)

# routed databases, named by path: these targets never start a flow stage
SIM_BASE_DB := $(CURDIR)/build/ddm/base/final.odb
SIM_ECO_DB := $(CURDIR)/build/ddm/eco/final.odb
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

negative-scan: $(SIM_BASE_DB)
	bash tests/scan/negative.sh

# four-state reset check
test-reset-rtl:
	bash tests/reset/run.sh rtl $(OWN)/rtl/reset.txt

test-reset-base: $(SIM_BASE_DB)
	bash tests/reset/run.sh base $(OWN)/base/reset.txt $(SIM_BASE_DB)

test-reset-eco: $(SIM_ECO_DB)
	bash tests/reset/run.sh eco $(OWN)/eco/reset.txt $(SIM_ECO_DB)

negative-reset:
	bash tests/reset/negative.sh

# trial synthesis of the units (outside the tests)
synth-units:
	bash tools/unit/synth_array.sh
	$(SYNTH) tools/unit/synth_fft.tcl ddm_fft build/unit_fft/synth
	$(SYNTH) tools/unit/synth_fft.tcl ddm_power build/unit_fft/synth_power
