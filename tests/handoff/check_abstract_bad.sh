#!/bin/sh
# The abstract check must fail on a copy of the abstract whose M7 obstruction covers the whole block, as
# the writer draws it, and in which one input is declared an output.
set -u
database=${1:-build/smg/final.odb}
lef=${2:-build/smg/handoff/smg.lef}
netlist=${3:-build/smg/handoff/smg.v}
work=${4:-build/handoff_checks/abstract_bad}
mkdir -p "$work"

awk '
  /^  SIZE / { width = $2; height = $4 }
  /^  PIN src_valid$/ { pin = 1 }
  pin && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); pin = 0 }
  /^  OBS$/ { obstructions = 1 }
  obstructions && /^    LAYER / { m7 = ($2 == "M7") }
  obstructions && m7 && /^ *RECT / { if (!drawn) printf "     RECT  0 0 %s %s ;\n", width, height; drawn = 1; next }
  { print }
' "$lef" > "$work/smg.lef"
if ! grep -q "RECT  0 0 .* ;" "$work/smg.lef"; then
  echo "check_abstract_bad: FAIL, the spoiled copy could not be made"
  exit 1
fi

WORK=$work HANDOFF_DB=$database LEF=$work/smg.lef NETLIST=$netlist \
  openroad -no_init -no_splash -exit tests/handoff/check_abstract.tcl > "$work/check.log" 2>&1
status=$?
grep "^abstract" "$work/check.log"

missing=0
for expected in \
  "abstract: src_valid is INPUT in the netlist and OUTPUT in the abstract" \
  "abstract: the M7 obstruction from x = 0.000 to [0-9.]* um covers the reserved track at x = 0.016 um" \
  "abstract: 0 of [0-9]* reserved M7 tracks are free of obstructions" \
  "abstract FAIL"; do
  if ! grep -q "^$expected" "$work/check.log"; then
    echo "check_abstract_bad: no line matches '$expected'"
    missing=$((missing + 1))
  fi
done
if [ $status -ne 0 ] && [ $missing -eq 0 ]; then
  echo "check_abstract_bad: PASS, the spoiled abstract fails as expected"
  exit 0
fi
echo "check_abstract_bad: FAIL (exit $status, $missing expected lines missing)"
exit 1
