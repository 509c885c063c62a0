#!/bin/sh
# The abstract comparison must fail on three spoiled copies of the new abstract: one pin shape moved by one
# grid step, one obstruction shape dropped, and one pin renamed.
set -u
released=${1:-build/smg/handoff/smg.lef}
new=${2:-build/smg_eco/handoff/smg.lef}
work=${3:-build/smg_eco/handoff_checks/abstract_equal_bad}
mkdir -p "$work"
failed=0

spoil() {
  name=$1
  expected=$2
  shift 2
  awk "$@" "$new" > "$work/$name.lef"
  if cmp -s "$new" "$work/$name.lef"; then
    echo "abstract_equal_bad: FAIL, the copy $name is not spoiled"
    failed=$((failed + 1))
    return
  fi
  if python3 tests/eco/abstract_equal.py "$released" "$work/$name.lef" > "$work/$name.log" 2>&1; then
    echo "abstract_equal_bad: FAIL, $name passed"
    failed=$((failed + 1))
  elif grep -q "^abstract_equal: $expected" "$work/$name.log"; then
    echo "abstract_equal_bad: $name fails as expected ($expected)"
  else
    echo "abstract_equal_bad: FAIL, $name failed without '$expected'"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

spoil moved_pin "pin .* differs in its shapes" \
  '/^  PIN / { pin = 1 } pin && /^ *RECT / && !done { $3 = sprintf("%.3f", $3 + 0.001); done = 1 } { print }'
spoil dropped_obstruction "obstructions differ" \
  '/^  OBS/ { obstructions = 1 } obstructions && /^ *RECT / && !done { done = 1; next } { print }'
spoil renamed_pin "pin .* is missing" \
  '/^  PIN src_valid$/ { print "  PIN src_valid_renamed"; next } /^  END src_valid$/ { print "  END src_valid_renamed"; next } { print }'

if [ $failed -eq 0 ]; then
  echo "abstract_equal_bad: PASS, every spoiled abstract fails"
  exit 0
fi
echo "abstract_equal_bad: FAIL, $failed spoiled copies not caught"
exit 1
