#!/bin/sh
# The macro power check must fail on a copy of a run's instance power with macros below the
# specification's figures, or with a macro missing, and pass once power.macro_mw covers the shortfall.
set -u
instances=${1:-build/signoff/smg/power/instances.tsv}
work=${2:-build/check_macro_power_bad}
mkdir -p "$work"

if [ ! -r "$instances" ]; then
  echo "check_macro_power_bad: FAIL, $instances cannot be read"
  exit 1
fi

# one register file at 1.5 mW and one bank at 2.9 mW
awk -F '\t' 'BEGIN { OFS = "\t" }
  $1 == "u_damage.list.u_macro" { $6 = "0.0015" }
  $1 == "u_validity.bank[3].u_sram.u_macro" { $6 = "0.0029" }
  { print }' "$instances" > "$work/under.tsv"

# one bank missing
awk -F '\t' '$1 != "u_validity.bank[7].u_sram.u_macro"' "$instances" > "$work/missing.tsv"

cat > "$work/covered.toml" <<'TOML'
[power]
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeregfile_128x64 = 0.5
TOML

cat > "$work/inline.toml" <<'TOML'
[power]
macro_mw = { fakeregfile_128x64 = 0.5 }
TOML

tclsh flow/check_macro_power.tcl "$work/under.tsv" signoff/smg.toml > "$work/under.log" 2>&1
under_status=$?
tclsh flow/check_macro_power.tcl "$work/missing.tsv" signoff/smg.toml > "$work/missing.log" 2>&1
missing_status=$?
tclsh flow/check_macro_power.tcl "$work/under.tsv" "$work/covered.toml" > "$work/covered.log" 2>&1
covered_status=$?
tclsh flow/check_macro_power.tcl "$work/under.tsv" "$work/inline.toml" > "$work/inline.log" 2>&1
inline_status=$?
cat "$work/under.log" "$work/missing.log" "$work/covered.log" "$work/inline.log"

missing=0
for expected in \
  "under.log:macro_power: FAIL u_damage.list.u_macro  *fakeregfile_128x64  *1.500 mW, 0.500 mW under 2.0 mW" \
  "under.log:macro_power: FAIL u_validity.bank.3..u_sram.u_macro  *fakeram_256x64  *2.900 mW, 0.100 mW under 3.0 mW" \
  "under.log:macro_power: macro_mw.fakeregfile_128x64 = 0.500 under .power. would cover it" \
  "missing.log:macro_power: FAIL .* holds 7 instances of fakeram_256x64, the design has 8" \
  "covered.log:macro_power: PASS u_damage.list.u_macro  *fakeregfile_128x64  *1.500 mW + 0.500 mW of power.macro_mw" \
  "inline.log:macro_power: FAIL .*inline.toml: cannot read 'macro_mw = "; do
  if ! grep -q "^${expected#*:}" "$work/${expected%%:*}"; then
    echo "check_macro_power_bad: no line of ${expected%%:*} matches '${expected#*:}'"
    missing=$((missing + 1))
  fi
done
if [ $under_status -ne 0 ] && [ $missing_status -ne 0 ] && [ $covered_status -eq 0 ] && [ $inline_status -ne 0 ] \
    && [ $missing -eq 0 ]; then
  echo "check_macro_power_bad: PASS, the low and missing macros fail the check and power.macro_mw covers them"
  exit 0
fi
echo "check_macro_power_bad: FAIL (exit $under_status low, $missing_status missing, $covered_status covered," \
  "$inline_status inline; $missing expected lines missing)"
exit 1
