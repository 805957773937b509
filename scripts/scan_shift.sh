#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 NETLIST" >&2
  exit 2
fi
netlist=$(realpath -ms "$1")
cd "$(dirname "$0")/.."
work=${NETSIM_WORK:-build/netsim/scan_shift}
start=$SECONDS

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT FAIL ($((SECONDS - start)) s)"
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
echo "+ python3 tb/netlist/scan_netlist.py prepare $netlist --out $work"
timeout 120 python3 tb/netlist/scan_netlist.py prepare "$netlist" --out "$work" \
  --wrappers tb/netlist/delayed_flops.sv || fail "scan chains not traced, simulation not run"
cycles=$(python3 -c "import json; print(json.load(open('$work/chains.json'))['cycles'])")

# COMPILE
echo "+ iverilog -g2012 -s scan_shift_tb (log $work/compile.log)"
# Icarus prints a "sorry" for each ifnone edge path in the kit's flop models and ignores the path,
# so those lines are left out of the error report.
timeout 180 iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" tb/netlist/delayed_flops.sv \
  "$work/netlist.v" "${models[@]}" tb/netlist/scan_shift_tb.sv >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  fail "iverilog exit $status"
fi

# SHIFT
echo "+ vvp scan_shift.vvp +cycles=$cycles (log $work/simulation.log)"
timeout 180 vvp -n "$work/scan_shift.vvp" +patterns="$work/scan_in.mem" +observed="$work/scan_out.txt" \
  +cycles="$cycles" >"$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 180 s"
grep -q "^SHIFTED $cycles cycles" "$work/simulation.log" || {
  tail -n 20 "$work/simulation.log"
  fail "simulation exit $status"
}

# COMPARE
echo "+ python3 tb/netlist/scan_netlist.py compare --chains $work/chains.json"
python3 tb/netlist/scan_netlist.py compare --chains "$work/chains.json" --patterns "$work/scan_in.mem" \
  --observed "$work/scan_out.txt" || fail "scan_out differs from the shifted pattern"
echo "SCAN SHIFT PASS ($((SECONDS - start)) s)"
