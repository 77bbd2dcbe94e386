#!/bin/sh
# usage: scan_shift.sh NETLIST WORKDIR
netlist=$1
workdir=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan_shift: $*"
  exit 2
}

[ -n "$netlist" ] && [ -n "$workdir" ] || fail "usage: scan_shift.sh NETLIST WORKDIR"
[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
[ -n "$SIM_FOUR_STATE" ] || fail "SIM_FOUR_STATE names no four-state simulator"
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$root"/models/fakeregfile_128x64.v "$root"/models/fakeregfile_64x64.v; do
  [ -r "$model" ] || fail "cannot read the cell model $model"
done
mkdir -p "$workdir" || fail "cannot make $workdir"

# the kit models only the RVT cells; LVT and SLVT cells share their function
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$workdir/netlist.v" || fail "cannot copy the netlist"
flops=$(grep -cE '^[[:space:]]*SDF[HL]x[0-9]+_ASAP7_75t_R[[:space:]]' "$workdir/netlist.v")
[ "$flops" -gt 0 ] || fail "the netlist holds no scan flop"

# the macro models count their clock edges into the testbench
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  sed 's/^endmodule/  always @(posedge rclk) scan_shift_tb.macro_read_edges += 1;\n  always @(posedge wclk) scan_shift_tb.macro_write_edges += 1;\nendmodule/' \
    "$root/models/$macro.v" > "$workdir/$macro.v" || fail "cannot copy the model of $macro"
  grep -q 'scan_shift_tb.macro_write_edges' "$workdir/$macro.v" || fail "cannot add the edge count to $macro"
done

{
  echo "$here/scan_shift_tb.sv"
  echo "$workdir/netlist.v"
  echo "$workdir/fakeregfile_128x64.v"
  echo "$workdir/fakeregfile_64x64.v"
  ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v
} > "$workdir/files.f"

$SIM_FOUR_STATE scan_shift_tb "$workdir/files.f" "$workdir" +cycles="$flops" > "$workdir/sim.log" 2>&1
status=$?
grep -E '^SCAN ' "$workdir/sim.log"
shifted=$(sed -n 's/^SCAN SHIFT FLOPS \([0-9]*\)$/\1/p' "$workdir/sim.log")

if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$workdir/sim.log"; then
  grep -iE "error|fatal" "$workdir/sim.log" | head -3
  echo "FAIL scan_shift: the shift simulation failed (exit $status, log $workdir/sim.log)"
  exit 1
fi
if [ "$shifted" != "$flops" ]; then
  echo "FAIL scan_shift: the chains hold ${shifted:-no} flops, the netlist $flops"
  exit 1
fi
grep -q '^SCAN SRAM CLOCKS [0-9]' "$workdir/sim.log" || fail "the simulation counted no SRAM clock edges"
echo "PASS scan_shift: 16 chains shift a random pattern through all $flops scan flops, and every SRAM clock gate passes every shift edge"
