#!/bin/sh
# The target check must fail on a copy of the floorplan in which src_valid is moved to the east edge.
set -u
database=${1:-build/smg/floorplan.odb}
work=build/check_targets_bad
mkdir -p "$work"

cat > "$work/move_pin.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm src_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set bottom [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
write_db $::env(BAD_DB)
TCL

SOURCE_DB=$database BAD_DB=$work/bad.odb openroad -no_init -no_splash -exit "$work/move_pin.tcl" >"$work/move_pin.log" 2>&1 || {
  echo "check_targets_bad: FAIL, the pin could not be moved (see $work/move_pin.log)"
  exit 1
}

FLOORPLAN_DB=$work/bad.odb PLACED_DB=$work/bad.odb openroad -no_init -no_splash -exit flow/check_targets.tcl >"$work/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "FAIL pins: src_valid lies on east" "$work/check.log"; then
  grep "FAIL pins" "$work/check.log"
  echo "check_targets_bad: PASS, the moved pin fails the check"
  exit 0
fi
echo "check_targets_bad: FAIL, the check did not report the moved pin (exit $status, see $work/check.log)"
exit 1
