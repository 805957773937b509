#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/lecco_fdu/results/ihp-sg13g2/lecco_fdu/base
floorplan=${FLOORPLAN_ODB:-$results/2_floorplan.odb}
placed=${PLACED_ODB:-$results/3_3_place_gp.odb}
for file in "$floorplan" "$placed"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file" >&2
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Move in_valid, the westmost north pin, to the east end of the north row
cat > "$work/move_pin.py" <<'PYTHON'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
north = [bterm for bterm in block.getBTerms() if bterm.getBBox().yMax() == die.yMax()]
east_end = max(bterm.getBBox().xMin() for bterm in north)
pin = block.findBTerm("in_valid").getBPins()[0]
box = pin.getBoxes()[0]
shift = east_end - box.xMin() + 4320
layer = box.getTechLayer()
x_min, y_min, x_max, y_max = box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, x_min, y_min, x_max, y_max)
odb.write_db(database, sys.argv[2])
PYTHON
openroad -python -exit -no_splash "$work/move_pin.py" "$placed" "$work/moved_pin.odb" >"$work/move.log" 2>&1

if openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan "$floorplan" \
    --placed "$work/moved_pin.odb" --config flow/config.mk >"$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL the floorplan check passed a database with a moved pin"
  exit 1
fi
if ! grep -q "north pins out of order" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL the floorplan check failed, but not on the moved pin"
  exit 1
fi
grep "north pins out of order" "$work/check.log"
echo "PASS the floorplan check rejects a moved pin"
