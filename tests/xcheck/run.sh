#!/bin/bash
# usage: tests/xcheck/run.sh [NETLIST] [+PLUSARG...]
# Without a netlist the RTL is checked. A netlist is copied to build/verif/xcheck/NAME and simulated
# with the cell models that tests/cells/make_models.sh derives from the kit's Liberty files and
# with the macro models. +skip_reset holds both resets high from the start, which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/verif/xcheck
netlist=""
plusargs=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *)
      if [ -n "$netlist" ]; then
        echo "xcheck FAIL (more than one netlist given)"
        exit 1
      fi
      netlist=$argument
      ;;
  esac
done
mkdir -p "$out"

if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "xcheck FAIL ($netlist is missing)"
    exit 1
  fi
  out=build/verif/xcheck/$(basename "${netlist%.v}")
  mkdir -p "$out"
  cp "$netlist" "$out/netlist.v"
  if ! tests/cells/make_models.sh build/verif/cells > "$out/models.log" 2>&1; then
    cat "$out/models.log"
    echo "xcheck FAIL (no cell models)"
    exit 1
  fi
  files=(build/verif/cells/asap7_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "$out/netlist.v")
else
  # Icarus cannot elaborate the RTL's unpacked array assignments and arrays of structs, so the
  # RTL is written out as plain Verilog by Yosys first; the kit's clock gate and the macros stay
  # boxes.
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  cat > "$out/rtl.ys" <<YOSYS
read_verilog -sv -lib tb/unit/clock_gate_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
read_slang --top smg --ignore-timing --ignore-assertions -Irtl $rtl
proc
opt_clean
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $out/smg_rtl.v
YOSYS
  if ! yosys -q -l "$out/yosys.log" "$out/rtl.ys" > /dev/null 2>&1; then
    tail -20 "$out/yosys.log"
    echo "xcheck FAIL (RTL not read)"
    exit 1
  fi
  files=(tb/unit/clock_gate_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "$out/smg_rtl.v")
fi

if ! iverilog -g2012 -o "$out/xcheck" -s xcheck_tb "${files[@]}" tests/xcheck/xcheck_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "xcheck FAIL (build)"
  exit 1
fi
vvp -n "$out/xcheck" "${plusargs[@]}" | tee "$out/xcheck.log"
grep -q "^xcheck PASS" "$out/xcheck.log"
