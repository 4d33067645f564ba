#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/placed.odb}
chains=${2:-build/flow/scan_chains.txt}
top=${3:-}
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
bench=tests/cases/scan_shift_tb.sv
chain_count=8

fail() {
  echo "scan_shift: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
for file in "$design" "$chains" "$bench" "$platform/verilog/fakeram_256x128.v"; do
  [ -f "$file" ] || fail "$file not found"
done
if [ -z "$top" ]; then
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' design.json) || fail "no top in design.json"
fi
rm -rf $out
mkdir -p $out

# netlist
case $design in
  *.odb)
    cat > $out/write_netlist.tcl <<TCL
read_db $design
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
TCL
    openroad -no_init -no_splash -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
      && [ -s $out/netlist.v ] || fail "no netlist written from $design, see $out/write_netlist.log"
    netlist=$out/netlist.v ;;
  *.v) netlist=$design ;;
  *) fail "$design is neither a netlist nor a database" ;;
esac

# chain file, against the scan flops of the netlist
python3 - "$chains" "$netlist" $chain_count $out <<'PY' || exit 1
import re, sys
chains_path, netlist_path, count, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

def fail(message):
    sys.exit(f"scan_shift: {message}")

chains, current = {}, None
for number, line in enumerate(open(chains_path), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "chain" and len(words) == 4 and all(word.isdigit() for word in words[1:]):
        index, length, inversions = map(int, words[1:])
        if index in chains:
            fail(f"{chains_path}:{number}: chain {index} given twice")
        current = chains[index] = {"length": length, "inversions": inversions, "flops": []}
    elif current is not None and len(words) == 2 and words[1].isdigit():
        current["flops"].append((words[0], int(words[1])))
    else:
        fail(f"{chains_path}:{number}: unparsed line: {line.strip()}")
if sorted(chains) != list(range(count)):
    fail(f"{chains_path} has chains {sorted(chains)}, expected 0 to {count - 1}")
listed = []
for index, chain in sorted(chains.items()):
    if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
        fail(f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    listed += [name for name, _ in chain["flops"]]
if len(set(listed)) != len(listed):
    fail("a flop is listed in more than one place")

# every scan flop of the netlist on a chain
scan_flops = re.findall(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+\\?(\S+)", open(netlist_path).read(), flags=re.M)
if len(scan_flops) != len(listed):
    fail(f"{netlist_path} has {len(scan_flops)} scan flops, the chains hold {len(listed)}")
strangers = sorted(set(listed) - set(scan_flops))
if strangers:
    fail(f"{len(strangers)} listed flops missing from the scan flops of {netlist_path}, first {strangers[0]}")
print(f"scan_shift: {count} chains, {len(scan_flops)} scan flops, lengths {min(len(c['flops']) for c in chains.values())} to {max(len(c['flops']) for c in chains.values())}")

with open(f"{out}/chains.mem", "w") as mem:
    for index, chain in sorted(chains.items()):
        mem.write(f"{chain['length']:x} {chain['inversions'] % 2:x}\n")

# each flop's place and inversion parity, and its output by hierarchical reference
with open(f"{out}/flops.mem", "w") as mem, open(f"{out}/scan_flops.svh", "w") as refs:
    refs.write(f"localparam int FLOPS = {len(listed)};\nlogic flop_qn [FLOPS];\n\ntask sample_flops;\n")
    flop = 0
    for index, chain in sorted(chains.items()):
        for position, (name, inversions) in enumerate(chain["flops"]):
            mem.write(f"{index:x} {position:x} {inversions % 2:x}\n")
            refs.write(f"  flop_qn[{flop}] = dut.\\{name} .QN;\n")
            flop += 1
    refs.write("endtask\n")
PY

# cell models from the TT Liberty files, one per flavour
libs=()
for flavour in RVT LVT SLVT; do
  for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
    lib=$(ls $platform/lib/NLDM/asap7sc7p5t_${group%_*}_${flavour}_TT_nldm_${group#*_}.lib* 2> /dev/null)
    [ "$(echo "$lib" | wc -w)" -eq 1 ] || fail "no ${group%_*} $flavour TT Liberty file"
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -l $out/models.log -p "${libs[*]} write_verilog -noattr $out/cells.v" > /dev/null || fail "cell models not written, see $out/models.log"

# Liberty gives the clock gates no function, so they are modelled here as a
# latch open while the clock is low.
for gate in $(grep -oE '^\s*ICG\w+_ASAP7_75t_\w+' $netlist | sort -u); do
  cat >> $out/clock_gates.v <<GATE
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
GATE
done
touch $out/clock_gates.v

# Icarus cannot parse the macro's specify block
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $platform/verilog/fakeram_256x128.v > $out/fakeram_256x128.v

iverilog -g2012 -DDUT_TOP=$top -I $out -o $out/scan_shift.vvp -s scan_shift_tb $bench "$netlist" $out/cells.v \
  $out/clock_gates.v $out/fakeram_256x128.v > $out/compile.log 2>&1 || { head -20 $out/compile.log >&2; fail "compile failed"; }

timeout 1200 vvp -n $out/scan_shift.vvp +chains=$out/chains.mem +flops=$out/flops.mem > $out/sim.log 2>&1
status=$?
grep -v '^\$finish\|finish called' $out/sim.log
[ $status -eq 0 ] || fail "simulation ended with status $status"
for figure in scan_chains_passing scan_flops_in_order; do
  [ "$(grep -c "^FIGURE $figure " $out/sim.log)" -eq 1 ] || fail "expected one $figure line"
done
[ "$(awk '/^FIGURE scan_chains_passing /{print $3}' $out/sim.log)" = $chain_count ] \
  || fail "not every chain returned its pattern"
[ "$(awk '/^FIGURE scan_flops_in_order /{print $3}' $out/sim.log)" = "$(wc -l < $out/flops.mem)" ] \
  || fail "not every flop holds what its place in $chains predicts"
grep -qx 'SCAN PASS' $out/sim.log || fail "no pass line"
