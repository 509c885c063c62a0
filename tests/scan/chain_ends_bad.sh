#!/bin/sh
# The chain trace must pass on a copy of the netlist with buffers and inverter pairs spliced into its chains,
# and fail on each spoiled copy of it with the expected line.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/smg/place_global.v}
report=${2:-build/smg/reports/scan_chains.txt}
work=${3:-build/verif/scan_bad}
order=${report%.txt}.order
mkdir -p "$work"

fail() {
  echo "chain_ends_bad: FAIL, $1"
  exit 1
}

for input in "$netlist" "$report" "$order"; do
  [ -f "$input" ] || fail "$input is missing"
done
tests/cells/make_models.sh "$work/cells" > "$work/models.log" 2>&1 || fail "no cell models (see $work/models.log)"
models=$work/cells/asap7_cells.sv,tb/models/fakeram_256x64.sv,tb/models/fakeregfile_128x64.sv

trace() {
  python3 tests/scan/chain_ends.py "$1" "$2" "$order" "$models" > "$work/$3.log" 2>&1
}

# spliced copy
python3 tests/scan/splice_buffers.py "$netlist" "$order" "$work/spliced.v" || fail "the spliced copy could not be made"
if ! trace "$work/spliced.v" "$report" spliced; then
  cat "$work/spliced.log"
  fail "the trace fails on the spliced copy, so the results below would prove nothing"
fi
echo "chain_ends_bad: the spliced copy passes"

# spoiled copies
python3 tests/scan/splice_buffers.py "$netlist" "$order" "$work/cut.v" --cut 5:200 || fail "no cut copy"
python3 tests/scan/splice_buffers.py "$netlist" "$order" "$work/inverter.v" --inverter 11:250 || fail "no inverter copy"
python3 tests/scan/splice_buffers.py "$netlist" "$order" "$work/crossed.v" --cross 2:3 || fail "no crossed copy"
awk '$1 == "7" { $3 = 100 } { print }' "$report" > "$work/short.txt"

missing=0
expect() {
  name=$1
  count=$2
  shift 2
  if [ "$name" = short ]; then
    trace "$work/spliced.v" "$work/short.txt" "$name"
  else
    trace "$work/$name.v" "$report" "$name"
  fi
  status=$?
  grep "FAIL" "$work/$name.log"
  if [ $status -eq 0 ]; then
    echo "chain_ends_bad: the $name copy passed"
    missing=$((missing + 1))
  fi
  for line in "chain ends: $count of 24 chains failed" "$@"; do
    if ! grep -Fq "$line" "$work/$name.log"; then
      echo "chain_ends_bad: no line of the $name copy contains '$line'"
      missing=$((missing + 1))
    fi
  done
}

expect cut 1 "chain 5 FAIL: the chain breaks after register 200 "
# A lone inverter turns the parity of chain 11 against the report, whichever it was.
case $(awk '$1 == "11" { print $4 }' "$report") in
  yes) flipped="chain 11 FAIL: the chain does not invert, the report says it does" ;;
  no) flipped="chain 11 FAIL: the chain inverts, the report says it does not" ;;
  *) fail "the report gives chain 11 no parity" ;;
esac
expect inverter 1 "$flipped"
expect crossed 2 "chain 2 FAIL: the chain ends on scan_out[3], not on scan_out[2]" \
  "chain 3 FAIL: the chain ends on scan_out[2], not on scan_out[3]"
expect short 1 "chain 7 FAIL: the chain holds more than the 100 registers of the report"

if [ $missing -eq 0 ]; then
  echo "chain_ends_bad: PASS, every spoiled copy fails as expected"
  exit 0
fi
echo "chain_ends_bad: FAIL ($missing expected results missing)"
exit 1
