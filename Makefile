# ---------------------------------------------------------------------------------
# Makefile: build, checks and sign-off of ddm
# ---------------------------------------------------------------------------------
#   make            every flow result from the committed files (mk/flow.mk)
#   make test       the README's test command
#   make signoff    both revisions built and signed off (mk/signoff.mk)
# The targets of each part are listed at the head of its file in mk/.

SHELL := /bin/bash
.DEFAULT_GOAL := flow

include tools/tools.mk
include mk/flow.mk

# ---------------------------------------------------------------------------------
# Tests (the README's test command is `make test`)
# ---------------------------------------------------------------------------------
#   make test-model     the model's own tests (pytest)
#   make test-units     each unit's test against its reference
#   make test-bench     the block bench, every run, outside the sign-off
#   make test-early     sign-off's early checks of both SDCs on the trial tree (base and eco)
#   make test-function  sign-off's design, bench, coverage and mutants checks
#   make test           all of the above
.PHONY: test test-model test-units test-bench test-early test-function

test: test-model test-units test-bench test-early equiv-cts check-placed negative-placed test-function

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

test-early: $(B)/7_cts.def
	signoff run signoff/ddm.toml --early $(B)/7_cts.def --out build/early_base
	signoff run signoff/ddm_eco.toml --early $(B)/7_cts.def --out build/early_eco

test-function:
	signoff run signoff/ddm.toml --only design,bench,coverage,mutants --out build/function

# Equivalence and the own layout checks (mk/checks.mk).
include mk/checks.mk

# Simulations: unit tests, the bench, the scan flush test (mk/sim.mk).
include mk/sim.mk

# Hand-off views of each revision (make views, views-base, views-eco).
include mk/views.mk

# Timing ECO rounds of the eco revision (make eco).
include mk/eco.mk

# Both revisions signed off, with the own checks (make signoff).
include mk/signoff.mk

