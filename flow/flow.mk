LECCO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 4
FLOW_VARIANT ?= base
VARIANT ?= base
FLOW_WORK_HOME ?= $(LECCO_ROOT)/build/lecco_fdu
FLOW_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/lecco_fdu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/lecco_fdu/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK_HOME)/logs/ihp-sg13g2/lecco_fdu/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK_HOME)/objects/ihp-sg13g2/lecco_fdu/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
ORFS = env TMPDIR=/tmp LECCO_REVISION=base $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LECCO_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(if $(DESIGN_JSON),DESIGN_JSON=$(DESIGN_JSON))

# STAGES
.PHONY: synth floorplan global-place place cts global-route route finish
synth:
	$(ORFS) synth
	python3 $(LECCO_ROOT)/flow/synth_count.py $(FLOW_REPORTS)/synth_stat.txt > $(FLOW_REPORTS)/synth_cells.txt

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(PLACED_ODB)

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) grt

route: global-route
	$(ORFS) route

# Post-route repair against sign-off's extraction, then antenna repair, fill, the final report
# and the GDS (flow/repair.sh). The flow's own finish stage is replaced by it.
finish: route
	$(MAKE) -f $(LECCO_ROOT)/flow/flow.mk $(FLOW_RESULTS)/6_final.gds

REPAIR_SCRIPTS = $(addprefix $(LECCO_ROOT)/flow/,repair.sh post_route.tcl rebuffer_chains.tcl antennas.tcl)
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(REPAIR_SCRIPTS)
	FLOW_WORK_HOME=$(FLOW_WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	  bash $(LECCO_ROOT)/flow/repair.sh

# Restart from a stage, for example: make flow-clean-place place
.PHONY: flow-clean-%
flow-clean-%:
	$(ORFS) clean_$*

# CI CHECKS
.PHONY: ci-flow check-place check-floorplan
ci-flow: check-place

check-place: global-place
	$(ORFS) vars
	for mode in func shift; do \
	  CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(LECCO_ROOT)/constraints/$$mode.sdc \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(FLOW_LOGS)/check_place_$$mode.log \
	    $(LECCO_ROOT)/scripts/check_place.tcl || exit 1; \
	done

check-floorplan: global-place
	openroad -python -exit -no_splash $(LECCO_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --config $(LECCO_ROOT)/flow/config.mk
