#!/usr/bin/env bash
# STEPPING B
# Timing ECO rounds at 7.13 ns on a copy of the routed base database, in the variant b.
# Round 0 is the base database itself. Round N (eco/round_N.tcl) starts from sign-off's
# extraction of round N-1, makes its edits and routes them incrementally; antenna repair and fill
# follow (flow/antennas.tcl), and sign-off then times the round in both modes at both corners,
# proves it equivalent to the frozen netlist and counts its changes against the base.
# The last round is finished by the flow's final report and GDS steps.
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?}" "${FLOW_WORK_HOME:?}" "${NUM_CORES:?}"
results="$FLOW_WORK_HOME/results/ihp-sg13g2/lecco_fdu"
base="$results/base"
b="$results/b"
reports="$FLOW_WORK_HOME/reports/ihp-sg13g2/lecco_fdu/b"
logs="$FLOW_WORK_HOME/logs/ihp-sg13g2/lecco_fdu/b"
export LECCO_REVISION=b

for file in 6_final.odb 6_final.sdc 1_2_yosys.v; do
  [ -s "$base/$file" ] || { echo "stepping_b: $base/$file is missing" >&2; exit 1; }
done
# STEPPING_B_RESUME=1 keeps the rounds that have their filled database and sign-off, and runs the rest.
if [ -z "${STEPPING_B_RESUME:-}" ]; then
  rm -rf "$b" "$reports" "$logs" build/signoff/b-round_*
fi
mkdir -p "$b" "$reports" "$logs"
cp "$base/1_2_yosys.v" "$b/"
# The flow's final report of the last round reads this copy of the base's constraints at 7.13 ns
sed 's/^create_clock -name core_clk -period 7.4000 /create_clock -name core_clk -period 7.1300 /' "$base/6_final.sdc" > "$b/6_1_fill.sdc"
grep -q "^create_clock -name core_clk -period 7.1300 " "$b/6_1_fill.sdc" || { echo "stepping_b: no 7.13 ns clock in $b/6_1_fill.sdc" >&2; exit 1; }
cp "$b/6_1_fill.sdc" "$b/5_route.sdc"
cp "$base/6_final.odb" "$b/round_0.odb"

# ROUND SIGN-OFF
# Timing in both modes at both corners, electrical rules, equivalence and the frozen items
# (round 0 is the base itself, so it has no frozen items to compare)
round_signoff() {
  signoff run signoff/lecco_fdu.toml -D variant=b -D final="$1" \
    --only "$2" --out "build/signoff/b-$1" > "$reports/$1_signoff.txt" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF" "$reports/$1_signoff.txt"
}

if [ -z "${STEPPING_B_RESUME:-}" ] || [ ! -s build/signoff/b-round_0/report.json ]; then
  round_signoff round_0 parasitics,slack,electrical,equiv
fi
previous=round_0
for script in $(ls eco/round_[0-9]*.tcl 2>/dev/null | sort -V); do
  round=$(basename "$script" .tcl)
  if [ -n "${STEPPING_B_RESUME:-}" ] && [ -s "$b/$round.odb" ] && [ -s "build/signoff/b-$round/report.json" ]; then
    previous=$round
    continue
  fi
  parasitics="build/signoff/b-$previous/parasitics"
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    [ -s "$parasitics/$corner.spef" ] || { echo "stepping_b: no SPEF of $previous for $corner" >&2; exit 1; }
  done

  PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" \
  ECO_ODB="$b/$previous.odb" \
  ECO_SPEF_SLOW="$parasitics/slow_1p08V_125C.spef" \
  ECO_SPEF_FAST="$parasitics/fast_1p32V_m40C.spef" \
  ECO_SDC=constraints/func.sdc \
  ECO_OUT="$b/${round}_routed.odb" \
  ECO_REPORT="$reports/$round.txt" \
  ECO_DRC="$reports/${round}_drc.rpt" \
  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
    openroad -exit -no_splash -threads "$NUM_CORES" -log "$logs/$round.log" "$script"
  [ -s "$b/${round}_routed.odb" ] || { echo "stepping_b: $round wrote no database" >&2; exit 1; }

  REPAIR_ROUTED="$b/${round}_routed.odb" \
  REPAIR_OUT="$b/$round.odb" \
  REPAIR_REPORT="$reports/$round.txt" \
  REPAIR_DRC="$reports/${round}_drc.rpt" \
  REPAIR_ANTENNAS="$reports/${round}_antennas.log" \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
    openroad -exit -no_splash -threads "$NUM_CORES" -log "$logs/${round}_antennas.log" flow/antennas.tcl
  [ -s "$b/$round.odb" ] || { echo "stepping_b: $round has no filled database" >&2; exit 1; }
  cat "$reports/$round.txt"
  round_signoff "$round" parasitics,slack,electrical,equiv,frozen
  previous=$round
done

# FINAL REPORT AND GDS OF THE LAST ROUND
cp "$b/$previous.odb" "$b/6_1_fill.odb"
env TMPDIR=/tmp make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$FLOW_WORK_HOME" FLOW_VARIANT=b NUM_CORES="$NUM_CORES" \
  do-6_final.sdc do-6_report do-gds
for file in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$b/$file" ] || { echo "stepping_b: $b/$file is missing" >&2; exit 1; }
done
