NETLIST ?= build/lecco_fdu/results/ihp-sg13g2/lecco_fdu/base/6_final.v

# GATE-LEVEL SIMULATION
.PHONY: scan-shift reset-sim netsim-bad-input

scan-shift:
	NETSIM_WORK=build/netsim/$(VARIANT)/scan_shift bash scripts/scan_shift.sh $(NETLIST)

reset-sim:
	NETSIM_WORK=build/netsim/$(VARIANT)/reset_sim bash scripts/reset_sim.sh $(NETLIST)

netsim-bad-input:
	bash tests/scan_shift_bad_input.sh $(NETLIST)
	bash tests/reset_sim_bad_input.sh $(NETLIST)
