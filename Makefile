SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ddc_pool.toml

.PHONY: test all vectors tables model-test bench mutants coverage ci early signoff clean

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

include flow/flow.mk

clean:
	rm -rf build/*

test:
	scripts/run_tests.sh
