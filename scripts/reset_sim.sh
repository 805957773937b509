#!/usr/bin/env bash
set -uo pipefail

usage="usage: $0 [--no-scan-load] [--no-reset] NETLIST"
scan_load=1
reset=1
netlist=
for argument in "$@"; do
  case $argument in
    --no-scan-load) scan_load=0 ;;
    --no-reset) reset=0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) netlist=$(realpath -ms "$argument") ;;
  esac
done
if [ -z "$netlist" ]; then
  echo "$usage" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
work=${NETSIM_WORK:-build/netsim/reset_sim}
start=$SECONDS

fail() {
  echo "FAIL $*"
  echo "RESET SIM FAIL ($((SECONDS - start)) s)"
  exit 1
}

# TOOLS AND MODELS
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$netlist" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# CHAINS
# Shifting for the longest chain's length gives every scan flop a bit of the random pattern.
echo "+ python3 tb/netlist/scan_netlist.py prepare $netlist --out $work --seed 2 --extra 0"
timeout 120 python3 tb/netlist/scan_netlist.py prepare "$netlist" --out "$work" --seed 2 --extra 0 \
  --wrappers tb/netlist/delayed_flops.sv || fail "scan chains not traced, scan load impossible"
read -r longest flops < <(python3 -c "import json; plan = json.load(open('$work/chains.json')); print(plan['longest'], plan['flops'])")
load_cycles=$((scan_load ? longest : 0))
plusargs=(+patterns="$work/scan_in.mem" +load_cycles="$load_cycles" +flops="$flops")
[ $reset -eq 1 ] || plusargs+=(+no_reset)

# COMPILE
echo "+ iverilog -g2012 -s reset_sim_tb (log $work/compile.log)"
# Icarus prints a "sorry" for each ifnone edge path in the kit's flop models and ignores the path,
# so those lines are left out of the error report.
timeout 180 iverilog -g2012 -s reset_sim_tb -I "$work" -o "$work/reset_sim.vvp" tb/netlist/delayed_flops.sv \
  "$work/netlist.v" "${models[@]}" tb/netlist/reset_sim_tb.sv >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  fail "iverilog exit $status"
fi

# SIMULATION
echo "+ vvp reset_sim.vvp ${plusargs[*]} (log $work/simulation.log)"
timeout 180 vvp -n "$work/reset_sim.vvp" "${plusargs[@]}" >"$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 180 s"
grep -E "^(LOAD|RESET|READY|END|FAIL)" "$work/simulation.log"
if grep -q "^RESULT FAIL" "$work/simulation.log"; then
  fail "$(sed -n 's/^RESULT FAIL //p' "$work/simulation.log") faults in the reset check"
fi
if [ $status -ne 0 ] || ! grep -q "^RESULT PASS" "$work/simulation.log"; then
  tail -n 20 "$work/simulation.log"
  fail "simulation exit $status without a result"
fi
echo "RESET SIM PASS ($((SECONDS - start)) s)"
