# ---------------------------------------------------------------------------------
# Makefile: build, checks and sign-off of ddm and its derivative ddm64
# ---------------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := flow

include tools/tools.mk
include mk/flow.mk

# tests (make test: the README's test command, run by CI)
# Jobs of the function checks (bench, coverage and mutants), which take most of CI's time
FUNCTION_JOBS := 8
.PHONY: test test-model test-units test-bench test-early test-layout test-function test-function-m1 \
	test-ddm64 test-function-ddm64 test-early-ddm64 test-layout-ddm64 cts-ddm64 \
	test-function-m2 test-function-ddm64-m2 errata-e1-m1 \
	test-lp test-function-lp test-early-lp test-layout-lp cts-lp

TEST_TARGETS := test-model test-units test-bench test-early test-layout test-function test-function-m1 negative-m1-meet \
	check-synth-sha256 negative-synth-sha256 check-synth-m1-sha256 negative-synth-m1-sha256 test-ddm64 \
	test-reset-length test-function-ddm64-m2 errata-e1-m1 check-synth-ddm64-sha256 \
	negative-synth-ddm64-sha256 test-e2-m2 test-e2-ddm64-m2 negative-e2 errata-e2-m1 test-reset-length-m2 \
	test-reset-length-ddm64-m2 check-synth-ddm64-m2-sha256 negative-synth-ddm64-m2-sha256
# Stepping lp's group shares no build folder, netlist or result with the others, so it
# runs in a make of its own beside them, to keep CI within its 20 minutes. Each group
# keeps its order; the lp group's output follows the others' (build/logs/test_lp.log),
# and make test fails if either group does.
TEST_LP_TARGETS := check-synth-m2-sha256 negative-synth-m2-sha256 test-lp check-equiv-lp-m2 negative-equiv-lp-m2

test:
	@mkdir -p build/logs; $(MAKE) --no-print-directory $(TEST_LP_TARGETS) > build/logs/test_lp.log 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory $(TEST_TARGETS); main=$$?; \
	wait $$lp; lp_status=$$?; \
	echo "== stepping lp's tests, beside the others (exit $$lp_status; build/logs/test_lp.log)"; \
	cat build/logs/test_lp.log; \
	[ $$main -eq 0 ] && [ $$lp_status -eq 0 ]

# the clock-tree layout: equivalence to the RTL and the placed-design check
test-layout: $(B)/7_cts.odb
	$(MAKE) equiv-cts check-placed negative-placed

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

test-early: $(B)/7_cts.def
	signoff run signoff/ddm.toml --early $(B)/7_cts.def --out build/early_base
	signoff run signoff/ddm_eco.toml --early $(B)/7_cts.def --out build/early_eco
	signoff run signoff/ddm_fast.toml --early $(B)/7_cts.def --out build/early_fast

test-function:
	signoff run signoff/ddm.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function

# stepping m1 (design_m1.json: define DDM_M1 and its twelve bench runs)
test-function-m1:
	signoff run signoff/ddm_base_m1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function_m1

# Stepping m2 (design_m2.json, design_ddm64_m2.json: define DDM_M2 and their twelve
# bench runs). The sign-off's bench may not look inside the design, so the drain position
# of each E1 abandonment is checked by a second build of the bench with
# tests/e1/drain_probe.sv bound into the corner-turn control, with its negative test.
E1_BUILD ?= build/e1

test-function-m2:
	signoff run signoff/ddm_base_m2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function_m2
	DESIGN=design_m2.json EXTRA=tests/e1/drain_probe.sv BUILD=$(E1_BUILD)/position bash tb/run.sh --verilator m2_overrun
	python3 tests/e1/probe.py --negative --out $(E1_BUILD)/probe

test-function-ddm64-m2:
	signoff run signoff/ddm64_base_m2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function_ddm64_m2
	DESIGN=design_ddm64_m2.json EXTRA=tests/e1/drain_probe.sv BUILD=$(E1_BUILD)/position_ddm64 bash tb/run.sh \
	  --verilator l64_m2_overrun

# Stepping lp (design_lp.json: define DDM_LP, the m2 bench runs). CI runs its function
# set in place of ddm's m2 set, which make signoff keeps in base_m2's whole sign-off;
# the lp-to-m2 proof (mk/lp_equiv.mk) holds that the two have one function. Its flow
# through the clock tree runs in a make with STEPPING=lp, and its checks name its
# checkpoints by absolute path (mk/lp_checks.mk), so they start no stage.
test-lp: test-function-lp test-early-lp test-layout-lp

test-function-lp:
	signoff run signoff/ddm_base_lp.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function_lp
	DESIGN=design_lp.json EXTRA=tests/e1/drain_probe.sv BUILD=$(E1_BUILD)/position_lp bash tb/run.sh --verilator m2_overrun
	python3 tests/e1/probe.py --design design_lp.json --negative --out $(E1_BUILD)/probe

cts-lp:
	$(MAKE) STEPPING=lp cts

test-early-lp: cts-lp
	signoff run signoff/ddm_base_lp.toml --early build/ddm_lp/7_cts.def --out build/early_base_lp
	signoff run signoff/ddm_eco_lp.toml --early build/ddm_lp/7_cts.def --out build/early_eco_lp

test-layout-lp: cts-lp
	$(MAKE) equiv-cts-lp check-placed-lp negative-placed-lp

# Erratum E1 on the released RTL (design_m1.json, design_ddm64.json): the E1 runs must
# fail in the lag before the split lag where the abandonment falls between the read of
# a lag's word 15 and its slot, and nowhere else. Expected failures of the released
# revisions, outside every sign-off.
errata-e1-m1:
	python3 tests/e1/errata.py --out $(E1_BUILD)/errata

# The 64-lag derivative: its function (design_ddm64.json, the l64_* bench runs), its flow
# through the clock tree with the equivalence proof, the placed-design check and its
# negative test, and the early checks of both its configurations.
test-ddm64: test-function-ddm64 test-early-ddm64 test-layout-ddm64

test-function-ddm64:
	signoff run signoff/ddm64.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/function_ddm64

# The derivative's stages run in a make with PRODUCT=ddm64; its checks name its
# checkpoints by absolute path, so they start no stage.
cts-ddm64:
	$(MAKE) PRODUCT=ddm64 cts

test-layout-ddm64: cts-ddm64
	$(MAKE) equiv-cts-ddm64 check-placed-ddm64 negative-placed-ddm64

test-early-ddm64: cts-ddm64
	signoff run signoff/ddm64.toml --early build/ddm64/7_cts.def --out build/early_ddm64_base
	signoff run signoff/ddm64_eco.toml --early build/ddm64/7_cts.def --out build/early_ddm64_eco

# Equivalence and the own layout checks (mk/checks.mk).
include mk/checks.mk
include mk/resets.mk

# Simulations: unit tests, the bench, the scan flush test (mk/sim.mk).
include mk/sim.mk

# Hand-off views of each revision (make views, views-base, views-eco).
include mk/views.mk

# Timing ECO rounds of the eco revision (make eco).
include mk/eco.mk

# Metal-only ECO mode and its trial (make trial, negative-metal).
include mk/metal.mk

# Stepping m1: reference netlist, change stages, checks (make m1).
include mk/m1.mk
include mk/m2.mk
include mk/lp_equiv.mk
include mk/lp_checks.mk

# Both revisions signed off, with the own checks (make signoff).
include mk/signoff.mk
include mk/power.mk

