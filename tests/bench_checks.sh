#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The bad-input test sets BENCH_CHECKS_WORK, BENCH_CHECKS_TESTS, BENCH_CHECKS_SOURCES and
# BENCH_CHECKS_PLUSARGS for its faults and planted cases.
work=${BENCH_CHECKS_WORK:-build/bench_checks}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
tests=${BENCH_CHECKS_TESTS:-$(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")}
# The checks reach inside the design, which sign-off's bench may not, so they run only here.
checks="tb/checks/lane_check_pkg.sv tb/checks/two_port_check.sv tb/checks/pivot_monitor.sv tb/checks/lane_check.sv tb/checks/binds.sv"
mkdir -p "$work"

# BUILD
if ! verilator --binary --timing --assert -Wno-fatal -j 2 --top-module lecco_fdu_tb -Mdir "$work/obj" -o bench $rtl \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.sv $checks ${BENCH_CHECKS_SOURCES:-} tb/lecco_fdu_tb.sv >"$work/build.log" 2>&1; then
  grep %Error "$work/build.log" | head
  echo "FAIL build (log $work/build.log)"
  exit 1
fi

# RUNS
# A run passes with BENCH PASS, no failed check and exit 0. The checks print their counts after the
# bench's last line.
failed=0
for test in $tests; do
  log="$work/$test.log"
  timeout 300 "$work/obj/bench" +test="$test" +period_ns="$period" ${BENCH_CHECKS_PLUSARGS:-} >"$log" 2>&1
  status=$?
  summary=$(awk '/lane_checker: lane/ {terms += $4; compared += $6; loads += $11}
                 /two_port_checker:/ {accesses += $2}
                 END {printf "%d terms, %d compared with the model, %d reciprocal loads, %d two-port accesses",
                      terms, compared, loads, accesses}' "$log")
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -Eq "Assertion failed|BENCH FAIL|%Error" "$log"; then
    echo "PASS $test: $summary"
  else
    echo "FAIL $test: $(grep -m1 -E 'Assertion failed|BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done
exit $failed
