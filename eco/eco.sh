#!/usr/bin/env bash
# POST-ROUTE REPAIR STAGE
# 1. sign-off's own extraction of the routed database (signoff run --only parasitics),
# 2. one repair round on it (eco/post_route.tcl), then antenna repair and fill (eco/antennas.tcl),
#    written as 6_1_fill.odb of the variant $FLOW_VARIANT-eco,
# 3. the flow's final report and GDS steps on that variant.
# Any step that fails stops the stage.
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?}" "${FLOW_WORK_HOME:?}" "${FLOW_VARIANT:?}" "${VARIANT:?}" "${NUM_CORES:?}"
results="$FLOW_WORK_HOME/results/ihp-sg13g2/lecco_fdu"
base="$results/$FLOW_VARIANT"
eco_variant="$FLOW_VARIANT-eco"
eco="$results/$eco_variant"
eco_reports="$FLOW_WORK_HOME/reports/ihp-sg13g2/lecco_fdu/$eco_variant"
eco_logs="$FLOW_WORK_HOME/logs/ihp-sg13g2/lecco_fdu/$eco_variant"
parasitics=build/signoff/eco-parasitics

for file in 6_final.odb 6_final.sdc 1_2_yosys.v; do
  [ -s "$base/$file" ] || { echo "eco: $base/$file is missing" >&2; exit 1; }
done

# 1. EXTRACTION OF THE ROUTED DATABASE
signoff run signoff/lecco_fdu.toml -D variant="$VARIANT" -D stage= --only parasitics --out "$parasitics"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  [ -s "$parasitics/parasitics/$corner.spef" ] || { echo "eco: no SPEF for $corner" >&2; exit 1; }
done

# 2. REPAIR ROUND
rm -rf "$eco" "$eco_reports" "$eco_logs"
mkdir -p "$eco" "$eco_reports" "$eco_logs"
cp "$base/1_2_yosys.v" "$eco/"
cp "$base/6_final.sdc" "$eco/5_route.sdc"
cp "$base/6_final.sdc" "$eco/6_1_fill.sdc"
PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" \
ECO_ODB="$base/6_final.odb" \
ECO_SPEF_SLOW="$parasitics/parasitics/slow_1p08V_125C.spef" \
ECO_SPEF_FAST="$parasitics/parasitics/fast_1p32V_m40C.spef" \
ECO_SDC=constraints/func.sdc \
ECO_OUT="$eco/5_eco_route.odb" \
ECO_REPORT="$eco_reports/eco.txt" \
ECO_DRC="$eco_reports/eco_drc.rpt" \
FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
SETUP_MARGIN=0.05 HOLD_MARGIN=0.02 SLEW_MARGIN=10 CAP_MARGIN=10 \
  openroad -exit -no_splash -threads "$NUM_CORES" -log "$eco_logs/eco.log" eco/post_route.tcl
[ -s "$eco/5_eco_route.odb" ] || { echo "eco: no repaired database" >&2; exit 1; }

ECO_ROUTED="$eco/5_eco_route.odb" \
ECO_OUT="$eco/6_1_fill.odb" \
ECO_REPORT="$eco_reports/eco.txt" \
ECO_DRC="$eco_reports/eco_drc.rpt" \
ECO_ANTENNAS="$eco_reports/eco_antennas.log" \
FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  openroad -exit -no_splash -threads "$NUM_CORES" -log "$eco_logs/eco_antennas.log" eco/antennas.tcl
[ -s "$eco/6_1_fill.odb" ] || { echo "eco: no repaired database" >&2; exit 1; }

# 3. FINAL REPORT AND GDS OF THE REPAIRED DATABASE
env TMPDIR=/tmp make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$FLOW_WORK_HOME" FLOW_VARIANT="$eco_variant" NUM_CORES="$NUM_CORES" \
  do-6_final.sdc do-6_report do-gds
for file in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$eco/$file" ] || { echo "eco: $eco/$file is missing" >&2; exit 1; }
done
cat "$eco_reports/eco.txt"
