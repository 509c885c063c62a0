#!/bin/sh
# The model check must fail on the slow corner's model offered as the fast one, the fault of a view written
# with both corners loaded, and on a copy of the fast model whose setup at src_data[5] is 50 ps short
# on both edges.
set -u
database=${1:-build/smg/final.odb}
handoff=${2:-build/smg/handoff}
work=${3:-build/handoff_checks/model_bad}
mkdir -p "$work"

awk '
  /pin\("src_data\[5\]"\)/ { pin = 1 }
  pin && /timing_type : setup_rising/ { setup = 1 }
  pin && setup && /values\("/ { match($0, /-?[0-9.]+/); value = substr($0, RSTART, RLENGTH); sub(value, value - 50); if (++moved == 2) pin = 0 }
  { print }
' "$handoff/smg_fast.lib" > "$work/smg_fast_short.lib"
if cmp -s "$handoff/smg_fast.lib" "$work/smg_fast_short.lib"; then
  echo "model_bad: FAIL, the spoiled copy could not be made"
  exit 1
fi

CORNER=fast HANDOFF_DB=$database SPEF=$handoff/smg_fast.spef FLAT_TABLE=$work/flat_fast.txt BUILD_DIR=${BUILD_DIR:-build/smg} \
  openroad -no_init -no_splash -exit tests/handoff/model_flat.tcl > "$work/flat_fast.log" 2>&1 || {
  tail -5 "$work/flat_fast.log"
  echo "model_bad: FAIL, flat timing did not run"
  exit 1
}

missing=0
expect() {
  name=$1
  lib=$2
  shift 2
  mkdir -p "$work/$name"
  CORNER=fast LIB=$lib FLAT_TABLE=$work/flat_fast.txt NETLIST=$handoff/smg.v WORK=$work/$name \
    sta -no_init -no_splash -exit tests/handoff/model_compare.tcl > "$work/$name.log" 2>&1
  status=$?
  grep "^model" "$work/$name.log"
  [ $status -ne 0 ] || { echo "model_bad: the $name copy passed"; missing=$((missing + 1)); }
  for line in "$@"; do
    if ! grep -q "^$line" "$work/$name.log"; then
      echo "model_bad: no line of the $name copy matches '$line'"
      missing=$((missing + 1))
    fi
  done
}

expect slow_as_fast "$handoff/smg_slow.lib" "model: .*clock_to_output_max: flat slack" "model FAIL fast"
expect short_setup "$work/smg_fast_short.lib" "model: src_data\[5\] setup: flat slack .* +[0-9.]* ps" "model FAIL fast: 1 port checks"

if [ $missing -eq 0 ]; then
  echo "model_bad: PASS, every spoiled model fails as expected"
  exit 0
fi
echo "model_bad: FAIL ($missing expected results missing)"
exit 1
