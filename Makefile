SHELL := /bin/bash
VARIANT ?= base
NUM_CORES ?= 4
SIGNOFF := signoff run signoff/lecco_fdu.toml -D variant=$(VARIANT)
export TMPDIR := /tmp

.PHONY: all model program cases model-test lint bench mutants coverage ci ci-flow early floorplan-check signoff clean

all: place

-include flow/flow.mk

# REFERENCE MODEL AND GENERATED FILES
program:
	python3 model/gen_program.py

cases:
	python3 model/gen_cases.py

model: program cases

model-test:
	python3 model/test_model.py

# RTL CHECKS
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# CI
ci: model-test
	$(SIGNOFF) --only lock,design,bench --out build/signoff/ci
	$(MAKE) ci-flow NUM_CORES=8
	$(MAKE) early
	$(MAKE) floorplan-check

early:
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check:
	python3 scripts/check_floorplan.py $(PLACED_ODB)
	bash tests/floorplan_bad_input.sh

clean:
	rm -rf build/lecco_fdu build/signoff
