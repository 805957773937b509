#!/usr/bin/env bash
# Runs every bench scenario with the RTL's assertions compiled in, which sign-off's bench leaves out.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/bench_assert
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
tests=$(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

verilator --binary --timing --assert -Wno-fatal -j 4 --top-module lecco_fdu_tb \
  -Mdir "$work/obj" -o bench $rtl \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.sv tb/lecco_fdu_tb.sv > "$work/build.log" 2>&1 || {
  grep %Error "$work/build.log" | head
  echo "FAIL build"
  exit 1
}

failed=0
for test in $tests; do
  log="$work/$test.log"
  if timeout 300 "$work/obj/bench" +test="$test" +period_ns=7.4 > "$log" 2>&1 \
     && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "Assertion failed" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: $(grep -m1 -E 'Assertion failed|BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done
exit $failed
