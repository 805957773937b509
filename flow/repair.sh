#!/usr/bin/env bash
# POST-ROUTE REPAIR STAGE
# 1. sign-off's own extraction of the routed database 5_route.odb (signoff run --only parasitics),
# 2. the repair pass on it (flow/post_route.tcl, REPAIR_PASS=repair), written as 7_repair.odb,
# 3. sign-off's extraction of 7_repair.odb and the touch-up pass on it (REPAIR_PASS=touch-up), which
#    takes out rebuffer chains of the first pass and repairs what the new routes show, written as
#    7_touchup.odb; then antenna repair and fill (flow/antennas.tcl), written as 6_1_fill.odb,
# 4. the flow's final report and GDS steps on it, which write 6_final.*.
# The flow's own finish stage is not run. Any step that fails stops the stage.
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?}" "${FLOW_WORK_HOME:?}" "${FLOW_VARIANT:?}" "${VARIANT:?}" "${NUM_CORES:?}"
# The base revision is built here; stepping B is made from it by eco/stepping_b.sh
export LECCO_REVISION=base
results="$FLOW_WORK_HOME/results/ihp-sg13g2/lecco_fdu/$FLOW_VARIANT"
reports="$FLOW_WORK_HOME/reports/ihp-sg13g2/lecco_fdu/$FLOW_VARIANT"
logs="$FLOW_WORK_HOME/logs/ihp-sg13g2/lecco_fdu/$FLOW_VARIANT"

for file in 5_route.odb 5_route.sdc 1_2_yosys.v; do
  [ -s "$results/$file" ] || { echo "repair: $results/$file is missing" >&2; exit 1; }
done
rm -f "$results"/6_* "$results"/7_repair.odb "$results"/7_touchup.odb "$reports/repair.txt"

# One repair pass: PASS, the database that it starts from, the sign-off run folder of its
# extraction, and the database that it writes.
repair_pass() {
  local pass=$1 start=$2 out=$3 log=$4
  local parasitics="build/signoff/$pass-parasitics"
  signoff run signoff/lecco_fdu.toml -D variant="$VARIANT" -D final="$start" --only parasitics --out "$parasitics"
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    [ -s "$parasitics/parasitics/$corner.spef" ] || { echo "repair: no SPEF for $corner of $start" >&2; exit 1; }
  done
  echo "pass $pass on $start" >> "$reports/repair.txt"
  PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" \
  REPAIR_PASS="$pass" \
  REPAIR_ODB="$results/$start.odb" \
  REPAIR_SPEF_SLOW="$parasitics/parasitics/slow_1p08V_125C.spef" \
  REPAIR_SPEF_FAST="$parasitics/parasitics/fast_1p32V_m40C.spef" \
  REPAIR_SDC=constraints/func.sdc \
  REPAIR_OUT="$results/$out.odb" \
  REPAIR_REPORT="$reports/repair.txt" \
  REPAIR_DRC="$reports/${out}_drc.rpt" \
  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  SETUP_MARGIN=0.2 HOLD_MARGIN=0.02 SLEW_MARGIN=15 CAP_MARGIN=15 \
    openroad -exit -no_splash -threads "$NUM_CORES" -log "$logs/$log.log" flow/post_route.tcl
  [ -s "$results/$out.odb" ] || { echo "repair: no database from pass $pass" >&2; exit 1; }
}

# 1-3. EXTRACTION AND REPAIR, TWICE
cp "$results/5_route.sdc" "$results/6_1_fill.sdc"
repair_pass repair 5_route 7_repair 7_repair
repair_pass touch-up 7_repair 7_touchup 7_touchup

REPAIR_ROUTED="$results/7_touchup.odb" \
REPAIR_OUT="$results/6_1_fill.odb" \
REPAIR_REPORT="$reports/repair.txt" \
REPAIR_DRC="$reports/repair_drc.rpt" \
REPAIR_ANTENNAS="$reports/repair_antennas.log" \
FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  openroad -exit -no_splash -threads "$NUM_CORES" -log "$logs/7_antennas.log" flow/antennas.tcl
[ -s "$results/6_1_fill.odb" ] || { echo "repair: no filled database" >&2; exit 1; }

# 4. FINAL REPORT AND GDS
env TMPDIR=/tmp make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$FLOW_WORK_HOME" FLOW_VARIANT="$FLOW_VARIANT" NUM_CORES="$NUM_CORES" \
  do-6_final.sdc do-6_report do-gds
for file in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$results/$file" ] || { echo "repair: $results/$file is missing" >&2; exit 1; }
done
cat "$reports/repair.txt"
