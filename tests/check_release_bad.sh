#!/bin/sh
# The memory-release check must fail on a netlist that instantiates fakeram_256x128, and must not take
# the name in a comment for an instance.
set -u
work=${1:-build/check_release_bad}
mkdir -p "$work"

cat > "$work/bad.v" <<'VERILOG'
module smg (clk, addr, rd_out);
  input clk;
  input [7:0] addr;
  output [127:0] rd_out;
  // fakeram_256x128 stays out of the release
  fakeram_256x128 \u_validity.bank[0].u_sram.u_macro  (.clk(clk), .addr_in(addr), .rd_out(rd_out));
endmodule
VERILOG

cat > "$work/comment.v" <<'VERILOG'
module smg (clk);
  input clk;
  // fakeram_256x128 stays out of the release
  /* fakeram_256x128 */
endmodule
VERILOG

tclsh flow/check_release.tcl "$work/bad.v" > "$work/bad.log" 2>&1
bad_status=$?
tclsh flow/check_release.tcl "$work/comment.v" > "$work/comment.log" 2>&1
comment_status=$?

cat "$work/bad.log"
cat "$work/comment.log"
if [ $bad_status -ne 0 ] && grep -q "release: FAIL $work/bad.v: fakeram_256x128 .u_validity" "$work/bad.log" \
    && [ $comment_status -eq 0 ] && grep -q "^release: PASS" "$work/comment.log"; then
  echo "check_release_bad: PASS, the instance fails the check and the comment does not"
  exit 0
fi
echo "check_release_bad: FAIL (exit $bad_status on the instance, $comment_status on the comment)"
exit 1
