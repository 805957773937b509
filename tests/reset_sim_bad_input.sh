#!/usr/bin/env bash
set -uo pipefail

netlist=$(realpath -ms "${1:-build/lecco_fdu/results/ihp-sg13g2/lecco_fdu/base/6_final.v}")
cd "$(dirname "$0")/.."
work=build/netsim/reset_sim_bad_input
mkdir -p "$work"

# Without a scan load or a reset every flop keeps its unknown start value.
echo "+ scripts/reset_sim.sh --no-scan-load --no-reset $netlist (log $work/reset_sim.log)"
NETSIM_WORK=$work bash scripts/reset_sim.sh --no-scan-load --no-reset "$netlist" >"$work/reset_sim.log" 2>&1
status=$?
cat "$work/reset_sim.log"
if [ $status -ne 0 ] && grep -Eq "^FAIL cycle [0-9]+: (in_ready|out_valid|out_last) = [xz]" "$work/reset_sim.log"; then
  echo "PASS reset simulation reports unknown control outputs without scan load and reset"
  exit 0
fi
echo "FAIL reset simulation did not report unknown control outputs (exit $status)"
exit 1
