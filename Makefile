SHELL := /bin/bash
VARIANT ?= base
NUM_CORES ?= 4
SIGNOFF := signoff run signoff/lecco_fdu.toml -D variant=$(VARIANT)
export TMPDIR := /tmp

.PHONY: all model program cases model-test bench mutants coverage bench-assert picture place-report ci clean

all: place

-include flow/flow.mk

# REFERENCE MODEL AND GENERATED FILES
program:
	python3 model/gen_program.py --write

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

# OWN CHECKS
bench-assert:
	bash scripts/bench_assert.sh

DETAILED_ODB = $(FLOW_RESULTS)/3_place.odb

picture:
	openroad -python -exit -no_splash scripts/layout_png.py $(DETAILED_ODB) runs/place.png

place-report:
	REPORT_ODB=$(DETAILED_ODB) REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_OUT=$(FLOW_REPORTS)/place_report \
	  REPORT_FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/place_report.tcl

# CI
ci: model-test bench-assert
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) ci-flow NUM_CORES=8
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early
	$(MAKE) check-floorplan NUM_CORES=8
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) bash tests/floorplan_bad_input.sh

clean:
	rm -rf build/lecco_fdu build/signoff build/bench_assert
