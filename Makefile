SHELL := /bin/bash
VARIANT ?= base
NUM_CORES ?= 4
SIGNOFF := signoff run signoff/lecco_fdu.toml -D variant=$(VARIANT)
export TMPDIR := /tmp

.PHONY: all model program cases model-test bench mutants coverage bench-assert bench-checks picture route-pictures place-report ci clean \
  signoff signoff-revision handoff handoff-revision own-checks view-parasitics utilization clock-report clock-tree recip-layout \
  power-sources \
  revision stepping-b

all: place

-include flow/flow.mk
-include scripts/netsim.mk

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

# Lane operand, reciprocal and two-port checks bound into the bench, and their bad-input test
bench-checks:
	bash tests/bench_checks.sh
	bash tests/bench_checks_bad_input.sh

DETAILED_ODB = $(FLOW_RESULTS)/3_place.odb

picture:
	openroad -python -exit -no_splash scripts/layout_png.py $(DETAILED_ODB) runs/place.png

# Final layout, and the routing congestion map that the flow's final report draws, scaled down
route-pictures:
	openroad -python -exit -no_splash scripts/layout_png.py $(FINAL_ODB) runs/route.png
	convert $(FLOW_REPORTS)/final_congestion.webp.png -resize 600x -colors 32 runs/congestion.png

place-report:
	REPORT_ODB=$(DETAILED_ODB) REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc REPORT_OUT=$(FLOW_REPORTS)/place_report \
	  REPORT_FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/place_report.tcl

# REVISIONS
# The base is the flow's final database; stepping B is made from a copy of it by the timing ECO
# rounds in eco/ (eco/stepping_b.sh). VARIANT selects the revision of the targets below.
export LECCO_REVISION = $(VARIANT)
REVISION_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/lecco_fdu/$(VARIANT)
FINAL_ODB = $(REVISION_RESULTS)/6_final.odb
B_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/lecco_fdu/b

stepping-b: finish
	$(MAKE) $(B_RESULTS)/6_final.gds

$(B_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds eco/stepping_b.sh eco/rounds.tcl $(wildcard eco/round_*.tcl) flow/antennas.tcl
	FLOW_WORK_HOME=$(FLOW_WORK_HOME) NUM_CORES=$(NUM_CORES) bash eco/stepping_b.sh

ifeq ($(VARIANT),b)
revision: stepping-b
else
revision: finish
endif

# SIGN-OFF
# Both revisions are built and signed off, each with the project's own checks. The base is
# finished first; its sign-off then runs beside the stepping-B rounds, and each revision's sign-off
# beside its own checks (these with 4 threads). Logs: build/signoff-REVISION.log and
# build/own/REVISION.log. A failing sign-off still runs the own checks and the other revision, and
# the target fails at the end.
SIGNOFF_OUT = build/signoff/full-$(VARIANT)
OWN_OUT = build/own/$(VARIANT)
HANDOFF_OUT = build/handoff/$(VARIANT)
OPENROAD = env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_splash -threads $(NUM_CORES)

signoff: finish
	mkdir -p build/signoff build/own
	rm -f build/signoff-base.rc build/signoff-b.rc
	($(MAKE) signoff-revision VARIANT=base > build/signoff-base.log 2>&1; echo $$? > build/signoff-base.rc) & \
	($(MAKE) signoff-revision VARIANT=b > build/signoff-b.log 2>&1; echo $$? > build/signoff-b.rc) & \
	wait
	for revision in base b; do \
	  echo "== $$revision: exit $$(cat build/signoff-$$revision.rc), log build/signoff-$$revision.log"; \
	  grep -E "^SIGNOFF |^own checks " build/signoff-$$revision.log || echo "no verdict in build/signoff-$$revision.log"; \
	done
	exit $$(( $$(cat build/signoff-base.rc) + $$(cat build/signoff-b.rc) ))

signoff-revision: revision
	mkdir -p build/signoff build/own
	$(MAKE) own-checks NUM_CORES=4 > $(OWN_OUT).log 2>&1 & own=$$!; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) --record; echo $$? > $(SIGNOFF_OUT).rc; \
	wait $$own; own_rc=$$?; \
	$(MAKE) view-parasitics >> $(OWN_OUT).log 2>&1 || own_rc=$$(( own_rc + 1 )); \
	tail -n 20 $(OWN_OUT).log; \
	echo "own checks $(VARIANT): exit $$own_rc (log $(OWN_OUT).log)"; \
	exit $$(( $$(cat $(SIGNOFF_OUT).rc) + $$own_rc ))

# The bench with assertions and the bad-input tests of the gate-level checks judge the RTL and
# the checks themselves, so they run with the base only.
own-checks: handoff-revision
ifeq ($(VARIANT),base)
	bash scripts/bench_assert.sh
	$(MAKE) bench-checks
	bash tests/view_parasitics_bad_input.sh
	$(MAKE) netsim-bad-input NETLIST=$(REVISION_RESULTS)/6_final.v
endif
	$(MAKE) scan-shift reset-sim NETLIST=$(REVISION_RESULTS)/6_final.v
	$(MAKE) utilization clock-report clock-tree recip-layout

# Each hand-off SPEF against the whole sign-off run's extraction of the same corner
view-parasitics:
	mkdir -p $(OWN_OUT)
	python3 scripts/view_parasitics.py $(foreach pair,$(SPEF_CORNERS),$(word 1,$(subst :, ,$(pair))) \
	  $(HANDOFF_OUT)/lecco_fdu.$(word 1,$(subst :, ,$(pair))).spef $(SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(pair))).spef) \
	  > $(OWN_OUT)/view_parasitics.txt; rc=$$?; cat $(OWN_OUT)/view_parasitics.txt; exit $$rc

utilization:
	mkdir -p $(OWN_OUT)
	UTIL_ODB=$(FINAL_ODB) UTIL_OUT=$(OWN_OUT)/utilization.txt $(OPENROAD) scripts/utilization.tcl

# Positions of the reciprocal's stages from the N0 read to the lanes
recip-layout:
	mkdir -p $(OWN_OUT)
	openroad -python -exit -no_splash scripts/recip_layout.py $(FINAL_ODB) $(OWN_OUT)/recip_layout.txt

# Both read the hand-off SPEF of the corner, which is sign-off's extraction of it
clock-report:
	mkdir -p $(OWN_OUT)
	for corner in slow fast; do \
	  [ -s $(HANDOFF_OUT)/lecco_fdu.$$corner.spef ] || { echo "clock-report: no SPEF for $$corner" >&2; exit 1; }; \
	  CLOCK_ODB=$(FINAL_ODB) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner \
	  CLOCK_SPEF=$(HANDOFF_OUT)/lecco_fdu.$$corner.spef CLOCK_OUT=$(OWN_OUT)/clock_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# Structure of the clock tree: levels, cells by size, gates and their registers, early and late
# registers, clock wire length by layer
CLOCK_TREE_ODB ?= $(FINAL_ODB)
clock-tree:
	mkdir -p $(OWN_OUT)
	CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow \
	  CLOCK_SPEF=$(if $(filter $(FINAL_ODB),$(CLOCK_TREE_ODB)),$(HANDOFF_OUT)/lecco_fdu.slow.spef) \
	  CLOCK_OUT=$(OWN_OUT)/clock_tree.txt CLOCK_WIRES=$(OWN_OUT)/clock_wires.txt \
	  $(OPENROAD) scripts/clock_tree.tcl

# Feed points where the block's TopMetal1 straps cross the chip's TopMetal2 straps
power-sources:
	openroad -python -exit -no_splash scripts/power_sources.py $(FINAL_ODB) signoff/power_sources.toml

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and Liberty of each corner, SDC of each mode, from the final database
# of each revision, in build/handoff/base and build/handoff/b.
handoff:
	$(MAKE) handoff-revision VARIANT=base
	$(MAKE) handoff-revision VARIANT=b

# The SPEF and Liberty of a corner are written on sign-off's extraction of that corner, in a run
# folder of its own.
HANDOFF_PARASITICS = build/signoff/handoff-$(VARIANT)
SPEF_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C

handoff-revision: revision
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	$(SIGNOFF) --only parasitics --out $(HANDOFF_PARASITICS)
	cp $(REVISION_RESULTS)/6_final.gds $(HANDOFF_OUT)/lecco_fdu.gds
	for pair in $(SPEF_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(HANDOFF_PARASITICS)/parasitics/$${pair#*:}.spef; \
	  [ -s $$spef ] || { echo "handoff: no sign-off SPEF for $$corner ($$spef)" >&2; exit 1; }; \
	  HANDOFF_ODB=$(FINAL_ODB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef \
	    $(OPENROAD) -log $(HANDOFF_OUT)/$$corner.log scripts/handoff.tcl || exit 1; \
	done
	for mode in func shift; do \
	  HANDOFF_ODB=$(FINAL_ODB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$$mode \
	    $(OPENROAD) -log $(HANDOFF_OUT)/$$mode.log scripts/handoff.tcl || exit 1; \
	done

# CI
ci: model-test bench-assert bench-checks
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow NUM_CORES=8
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early
	$(MAKE) check-floorplan NUM_CORES=8
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) bash tests/floorplan_bad_input.sh

clean:
	rm -rf build/lecco_fdu build/signoff build/signoff-*.rc build/bench_assert build/own build/handoff build/netsim
