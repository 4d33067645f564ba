#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xcheck
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro=$kit/fakeram_256x128.v
design=${1:-design.json}
bench=tests/cases/xcheck_tb.sv

fail() {
  echo "xcheck: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$cells" "$macro" "$bench" "$design"; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf $out
mkdir -p $out

# rtl to plain verilog, kit cells and macro kept as black boxes
cat > $out/kit_stubs.v <<'STUBS'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
STUBS
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || fail "no top in $design"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "no files in $design"
yosys -q -l $out/convert.log -p "read_verilog -sv -lib $out/kit_stubs.v; read_slang --top $top $rtl; proc; write_verilog -noattr $out/rtl.v" \
  > /dev/null || fail "conversion failed, see $out/convert.log"

# Icarus cannot parse the macro's specify block, so the model is simulated
# from a copy without it.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$macro" > $out/fakeram_256x128.v
grep -q endspecify $out/fakeram_256x128.v && fail "specify block of $macro not removed"

iverilog -g2012 -gspecify -o $out/xcheck.vvp -s xcheck_tb "$bench" $out/rtl.v "$cells" $out/fakeram_256x128.v \
  > $out/compile.log 2>&1 || { grep -v 'Timing checks are not supported' $out/compile.log | head -20 >&2; fail "compile failed"; }

timeout 300 vvp -n $out/xcheck.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
[ $status -eq 0 ] || fail "simulation ended with status $status"

figures=$(grep -c '^FIGURE xcheck_unknown_outputs ' $out/sim.log)
[ "$figures" -eq 1 ] || fail "expected one figure line, found $figures"
grep -qx 'XCHECK PASS' $out/sim.log || fail "unknown control outputs or scan_out not 0 after reset, or the bench did not complete"
[ "$(awk '/^FIGURE xcheck_unknown_outputs /{print $3}' $out/sim.log)" = 0 ] || fail "nonzero figure"
