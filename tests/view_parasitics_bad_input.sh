#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/view_parasitics_bad_input
rm -rf "$work"
mkdir -p "$work"

# SMALL SPEF FILES
# Sign-off's file and a view that copies it with the names mapped in another order pass. A view
# in another capacitance unit, with one net's total changed, with a net missing, or absent fails.
spef() {
  local unit=$1 first=$2 second=$3 map=$4
  cat <<SPEF
*SPEF "IEEE 1481-1998"
*DESIGN "lecco_fdu"
*T_UNIT 1 NS
*C_UNIT $unit PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
$map

*D_NET *1 $first
*CONN
*END

*D_NET *2 $second
*CONN
*END
SPEF
}
spef 1.12 0.0100 0.0200 $'*1 net_a\n*2 net_b' > "$work/signoff.spef"
spef 1.12 0.0200 0.0100 $'*1 net_b\n*2 net_a' > "$work/same.spef"
spef 1 0.0100 0.0200 $'*1 net_a\n*2 net_b' > "$work/unit.spef"
spef 1.12 0.0101 0.0200 $'*1 net_a\n*2 net_b' > "$work/total.spef"
spef 1.12 0.0100 0.0200 $'*1 net_a\n*2 net_b' | sed '/^\*D_NET \*2/,/^\*END/d' > "$work/missing_net.spef"

failed=0
expect() {
  local want=$1 name=$2
  python3 scripts/view_parasitics.py slow "$work/$name.spef" "$work/signoff.spef" > "$work/$name.txt" 2>&1
  local rc=$? expected=1
  [ "$want" = pass ] && expected=0
  if [ $rc -eq $expected ]; then
    echo "view parasitics, $name: $want as expected"
  else
    echo "view parasitics, $name: expected $want, exit $rc"
    cat "$work/$name.txt"
    failed=1
  fi
}
expect pass same
expect fail unit
expect fail total
expect fail missing_net
expect fail absent
exit $failed
