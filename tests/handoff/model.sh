#!/bin/sh
# Each corner's timing model against flat timing of the routed block, port by port.
set -u
database=${1:-build/smg/final.odb}
handoff=${2:-build/smg/handoff}
work=${3:-build/handoff_checks/model}
corners=${4:-slow fast typical}
mkdir -p "$work"
export BUILD_DIR=${BUILD_DIR:-build/smg}

failed=0
for corner in $corners; do
  if ! CORNER=$corner HANDOFF_DB=$database SPEF=$handoff/smg_$corner.spef FLAT_TABLE=$work/flat_$corner.txt \
      openroad -no_init -no_splash -exit tests/handoff/model_flat.tcl > "$work/flat_$corner.log" 2>&1; then
    tail -5 "$work/flat_$corner.log"
    echo "model FAIL $corner: flat timing did not run (see $work/flat_$corner.log)"
    failed=$((failed + 1))
    continue
  fi
  CORNER=$corner MAX_LIB=$handoff/smg_$corner.lib MIN_LIB=$handoff/smg_${corner}_min.lib FLAT_TABLE=$work/flat_$corner.txt \
    NETLIST=$handoff/smg.v WORK=$work sta -no_init -no_splash -exit tests/handoff/model_compare.tcl \
    > "$work/compare_$corner.log" 2>&1
  status=$?
  grep "^model" "$work/compare_$corner.log"
  if [ $status -ne 0 ] || ! grep -q "^model PASS $corner" "$work/compare_$corner.log"; then
    grep -q "^model FAIL" "$work/compare_$corner.log" || { tail -5 "$work/compare_$corner.log"; echo "model FAIL $corner: the comparison did not run"; }
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "model FAIL: $failed corners"
  exit 1
fi
echo "model PASS"
