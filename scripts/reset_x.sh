#!/bin/sh
# usage: reset_x.sh rtl WORKDIR [+plusarg ...]
#        reset_x.sh NETLIST WORKDIR [+plusarg ...]
design=$1
workdir=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# RESET_X_RTL names another copy of the RTL, such as an ECO's patched one
rtl=${RESET_X_RTL:-$root/rtl}

fail() {
  echo "FAIL reset_x: $*"
  exit 2
}

[ -n "$design" ] && [ -n "$workdir" ] || fail "usage: reset_x.sh rtl|NETLIST WORKDIR"
[ -n "$SIM_FOUR_STATE" ] || fail "SIM_FOUR_STATE names no four-state simulator"
mkdir -p "$workdir" || fail "cannot make $workdir"

{
  echo "$here/reset_x_tb.sv"
  if [ "$design" = rtl ]; then
    echo "$rtl/vru_pkg.sv"
    ls "$rtl"/*.sv | grep -v '/vru_pkg\.sv$'
    echo "$root/models/asap7_cells.v"
  else
    [ -r "$design" ] || fail "cannot read the netlist $design"
    # the kit models only the RVT cells; LVT and SLVT cells share their function
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$design" > "$workdir/netlist.v" || fail "cannot copy the netlist"
    echo "$workdir/netlist.v"
    ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v
  fi
  echo "$root/models/fakeregfile_128x64.v"
  echo "$root/models/fakeregfile_64x64.v"
} > "$workdir/files.f" || fail "cannot list the sources"
while read -r file; do
  [ -r "$file" ] || fail "cannot read $file"
done < "$workdir/files.f"

$SIM_FOUR_STATE reset_x_tb "$workdir/files.f" "$workdir" "$@" > "$workdir/sim.log" 2>&1
status=$?
grep -E '^X at|RESET X' "$workdir/sim.log" | head -12
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$workdir/sim.log"; then
  echo "FAIL reset_x: $design: a control output was unknown after reset, or the run failed (exit $status, log $workdir/sim.log)"
  exit 1
fi
echo "PASS reset_x: $design: $(sed -n 's/^RESET X PASS: //p' "$workdir/sim.log")"
