#!/usr/bin/env bash
set -uo pipefail

netlist=$(realpath -ms "${1:-build/lecco_fdu/results/ihp-sg13g2/lecco_fdu/base/6_final.v}")
cd "$(dirname "$0")/.."
work=build/netsim/scan_shift_bad_input
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "FAIL missing $netlist"
  exit 1
fi

# BROKEN COPIES
# The middle scan flop of the file either takes its scan data from a tie-low cell, which breaks the
# trace, or has its scan enable tied low, which traces but corrupts the shifted bits.
cat >"$work/break.py" <<'PYTHON'
import re
import sys

source, pin, target = sys.argv[1:]
text = open(source).read()
constant = re.search(r"sg13g2_tielo \S+\s*\(\.L_LO\((\S+)\s*\)\)", text).group(1)
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[len(flops) // 2]
body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({constant} )", flop.group(2), count=1)
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"{flop.group(1)}: {pin} tied to {constant}")
PYTHON

failed=0
for pin in SCD SCE; do
  case $pin in
    SCD) expected="^FAIL chain [0-9]: broken (at|after)" ;;
    SCE) expected="^chain [0-9]  length +[0-9]+  FAIL" ;;
  esac
  python3 "$work/break.py" "$netlist" "$pin" "$work/broken_$pin.v" || exit 1
  echo "+ scripts/scan_shift.sh $work/broken_$pin.v (log $work/$pin.log)"
  NETSIM_WORK="$work/$pin" bash scripts/scan_shift.sh "$work/broken_$pin.v" >"$work/$pin.log" 2>&1
  status=$?
  grep -E "FAIL|^chain" "$work/$pin.log"
  if [ $status -ne 0 ] && grep -Eq "$expected" "$work/$pin.log" && grep -q "^SCAN SHIFT FAIL" "$work/$pin.log"; then
    echo "PASS scan shift rejects the netlist with $pin tied low"
  else
    echo "FAIL scan shift did not report the chain broken by $pin (exit $status)"
    failed=1
  fi
done
exit $failed
