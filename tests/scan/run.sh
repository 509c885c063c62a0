#!/bin/bash
# usage: tests/scan/run.sh NETLIST [CHAINS_REPORT [ORDER]]
# CHAINS_REPORT defaults to reports/scan_chains.txt beside the netlist, ORDER to the report's
# .order twin. The inputs are copied to build/verif/scan/NAME first, so that a rebuild of the flow
# cannot change them during the run.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: tests/scan/run.sh NETLIST [CHAINS_REPORT [ORDER]]"
netlist=$1
report=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
order=${3:-${report%.txt}.order}
for input in "$netlist" "$report" "$order"; do
  [ -f "$input" ] || fail "$input is missing"
done

out=build/verif/scan/$(basename "${netlist%.v}")
mkdir -p "$out"
rm -f "$out"/*.log "$out/chains.txt"
cp "$netlist" "$out/netlist.v"
cp "$report" "$out/scan_chains.txt"
cp "$order" "$out/scan_chains.order"
echo "scan: $netlist, $report, $order"

# chain report, one line per chain: index, ring clock, length, inverting
if ! awk 'NR == 1 {
            if ($0 !~ /^chain +clock +length +inverting +scan_in +scan_out *$/) { print "scan: the report header is not recognized"; exit 1 }
            next
          }
          /^ *$/ { next }
          {
            chain = $1
            if (NF != 6 || $1 !~ /^[0-9]+$/ || ($2 != "clk" && $2 != "cfg_clk") || $3 !~ /^[0-9]+$/ ||
                ($4 != "yes" && $4 != "no") || $5 != "scan_in[" chain "]" || $6 != "scan_out[" chain "]") {
              print "scan: report line " NR " cannot be read: " $0
              exit 1
            }
            if (chain in listed) { print "scan: chain " chain " is listed twice"; exit 1 }
            listed[chain] = 1
            count++
            print chain, ($2 == "cfg_clk"), $3, ($4 == "yes") > "/dev/stderr"
          }
          END { if (count != 24) { print "scan: the report lists " count + 0 " chains, not 24"; exit 1 } }' \
    "$out/scan_chains.txt" 2> "$out/chains.txt"; then
  fail "the chain report cannot be used"
fi

tests/cells/make_models.sh build/verif/cells > /dev/null || fail "no cell models"
models=(build/verif/cells/asap7_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv)

# chain order and chain ends, traced in the netlist
python3 tests/scan/chain_ends.py "$out/netlist.v" "$out/scan_chains.txt" "$out/scan_chains.order" \
  "$(IFS=,; echo "${models[*]}")" > "$out/chain_ends.log" 2>&1
cat "$out/chain_ends.log"
grep -q "^chain ends PASS" "$out/chain_ends.log"
ends=$?

# shift simulation, rebuilt only when the netlist, the models or the testbench change
start=$(date +%s)
stamp=$(cat "${models[@]}" "$out/netlist.v" tests/scan/scan_tb.sv | sha256sum)
if [ -x "$out/obj/scan_tb" ] && [ "$(cat "$out/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "scan: the simulation built for the same inputs is reused"
else
  rm -rf "$out/obj"
  # the simulation itself takes a second, so the C++ is compiled without optimization
  if ! verilator --binary --timing --timescale 1ns/1ps -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --top-module scan_tb -Mdir "$out/obj" -o scan_tb \
      "${models[@]}" "$out/netlist.v" tests/scan/scan_tb.sv > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "the shift simulation did not build"
  fi
  echo "$stamp" > "$out/obj/stamp"
fi
built=$(date +%s)
"$out/obj/scan_tb" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
grep -v "^- " "$out/shift.log"
echo "scan: build $((built - start)) s, shift $(($(date +%s) - built)) s"

if [ $ends -eq 0 ] && grep -q "^shift PASS" "$out/shift.log"; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
