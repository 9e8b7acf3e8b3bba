SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ddc_pool.toml

.PHONY: test all vectors tables model-test bench mutants coverage ci early signoff clean check-reset-x check-reset-x-test \
	check-clock-gates check-clock-gates-test

all: place

vectors:
	$(PYTHON) model/gen_vectors.py

tables:
	$(PYTHON) model/tables.py

model-test:
	$(PYTHON) -m pytest -q model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# four-state reset simulation, and the same on a design without one reset
check-reset-x:
	scripts/check_reset_x.sh

check-reset-x-test:
	tests/cases/reset_x/run_bad.sh

# gated clocks of the engines and MAC units in every bench run, and the same
# with one gate held open
check-clock-gates:
	scripts/check_clock_gates.sh

check-clock-gates-test:
	tests/cases/clock_gates/run_bad.sh

include flow/flow.mk
include scripts/add_drop.mk
include eco/rev2.mk
include flow/rev2_checks.mk

OWN_CHECKS += check-clock-gates
OWN_CHECK_TESTS += check-clock-gates-test

clean:
	rm -rf build/*

test:
	scripts/run_tests.sh
