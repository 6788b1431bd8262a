#!/bin/bash
# Four-state reset simulation of the final top netlist with the lane netlist linked in (Icarus)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
lane_netlist=${LANE_NETLIST:-$root/build/harq_lane/final/harq_lane.v}
top_netlist=${TOP_NETLIST:-$root/build/harq/final/harq.v}
bench=$root/tb/harq_xcheck_tb.sv
work=${GATESIM_DIR:-$root/build/gatesim_own}/reset_xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "NETLIST XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$lane_netlist" "$top_netlist" "$bench"; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work/models"
start=$SECONDS

# Kit models of the logic cells, one copy for each threshold flavour. The kit ships them for
# RVT only, and the flavours differ in nothing but the suffix.
models=()
for group in AO OA SIMPLE INVBUF; do
  source=$kit/asap7sc7p5t_${group}_RVT_TT_201020.v
  [ -f "$source" ] || fail "no kit model $source"
  for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$work/models/${group}_$flavour.v"
    models+=("$work/models/${group}_$flavour.v")
  done
done

# Filler, tap and decap cells have no function and are dropped from the copies we simulate
physical='^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$'
grep -v -E "$physical" "$lane_netlist" > "$work/harq_lane.v"
grep -v -E "$physical" "$top_netlist" > "$work/harq.v"
if grep -q -E '^\s*(TAPCELL|FILLER|DECAP)' "$work"/*.v; then
  fail "a filler, tap or decap cell is left in a netlist copy"
fi

if ! iverilog -g2012 -DNETLIST -o "$work/xcheck.vvp" -s harq_xcheck_tb \
    "$bench" "$work/harq.v" "$work/harq_lane.v" "$root"/tb/models/*.v "${models[@]}" \
    > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "the netlists do not compile in Icarus"
fi

vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -v '\$finish called' "$work/simulation.log"
echo "run time: $((SECONDS - start)) s"

if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$work/simulation.log" || ! grep -q "^XCHECK PASS" "$work/simulation.log"; then
  fail "see $work/simulation.log"
fi
echo "NETLIST XCHECK PASS"
