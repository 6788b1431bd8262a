#!/usr/bin/env bash
# Flat netlist and flat SPEF of harq for the hand-off, checked against the hierarchical flat timing
set -u

if [ $# -ne 5 ]; then
  echo "usage: $0 TOP_NETLIST LANE_NETLIST TOP_SPEF_DIR LANE_SPEF_DIR OUT_DIR" >&2
  exit 2
fi
top_netlist=$(realpath -m "$1")
lane_netlist=$(realpath -m "$2")
top_spef_dir=$(realpath -m "$3")
lane_spef_dir=$(realpath -m "$4")
out_dir=$(realpath -m "$5")
cd "$(dirname "$0")/.."

STA=${STA:-sta}
YOSYS=${YOSYS:-yosys}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-4}
TOP=harq
CORNERS="SS TT FF"
SDC=constraints/${TOP}_func.sdc

fail() {
  echo "flat views: FAIL ($*)"
  exit 1
}

# Inputs and tools
for name in SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIB; do
  [ -n "${!name:-}" ] || fail "$name is not set (source the kit environment or run from make)"
done
for tool in "$STA" "$YOSYS" "$PYTHON" timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
inputs=("$top_netlist" "$lane_netlist" "$SDC")
for corner in $CORNERS; do
  inputs+=("$top_spef_dir/$corner.spef" "$lane_spef_dir/$corner.spef")
done
for file in "${inputs[@]}"; do
  [ -r "$file" ] || fail "$file is missing"
done

check_dir=$out_dir/check
mkdir -p "$out_dir" "$check_dir"
rm -rf "$out_dir/${TOP}_flat.v" "$out_dir"/${TOP}_flat_*.spef "$out_dir/flat_views.rpt" "${check_dir:?}"/*
mkdir -p "$check_dir/flat" "$check_dir/hierarchical"
notes=$check_dir/notes.txt
note() {
  echo "$*" | tee -a "$notes"
}
elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# Flat netlist
# opt_clean joins each lane port net with the top's net on the other side of the pin, and the
# top's name stays. Without keep it would also drop placed cells whose outputs drive nothing
# (spare buffers and ties), so every cell is kept.
start=$(date +%s)
libraries=""
for library in $SLOW_LIBS $SRAM_LIB; do
  libraries+="read_liberty -lib $library; "
done
timeout 1800 "$YOSYS" -q -l "$check_dir/yosys.log" -p "$libraries
  read_verilog $lane_netlist
  read_verilog $top_netlist
  hierarchy -check -top $TOP
  flatten -noscopeinfo -separator /
  setattr -set keep 1 t:*
  opt_clean -purge
  write_verilog -noattr $out_dir/${TOP}_flat.v.tmp" > /dev/null 2>&1 \
  || fail "yosys stopped: $(grep -a -E 'ERROR' "$check_dir/yosys.log" | head -n 1)"
mv "$out_dir/${TOP}_flat.v.tmp" "$out_dir/${TOP}_flat.v"
note "netlist: $(elapsed "$start") s with yosys"

# Flat SPEF
start=$(date +%s)
timeout 1800 "$PYTHON" scripts/flat_views.py spef --top "$TOP" --netlist "$out_dir/${TOP}_flat.v" \
  --top-netlist "$top_netlist" --lane-netlist "$lane_netlist" --top-spef-dir "$top_spef_dir" \
  --lane-spef-dir "$lane_spef_dir" --out-dir "$out_dir" --corners $CORNERS > "$check_dir/spef.log" 2>&1
status=$?
tee -a "$notes" < "$check_dir/spef.log"
[ "$status" = 0 ] || fail "SPEF merge: $(grep -a '^FAIL' "$check_dir/spef.log" | head -n 1)"
note "SPEF: $(elapsed "$start") s for $(echo $CORNERS | wc -w) corners"

# Timing, hierarchical and flat, one session at a time: each holds up to 4.5 GB
for corner in $CORNERS; do
  start=$(date +%s)
  FLAT_MODE=func FLAT_CORNER=$corner FLAT_DIR=$check_dir/hierarchical FLAT_SDC=$SDC \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
    FLAT_TOP_SPEF=$top_spef_dir/$corner.spef FLAT_LANE_SPEF=$lane_spef_dir/$corner.spef THREADS=$THREADS \
    timeout 1800 "$STA" -no_init -no_splash -threads "$THREADS" -exit scripts/flat_timing.tcl \
    > "$check_dir/hierarchical_$corner.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$check_dir/hierarchical/func_$corner.rpt" 2>/dev/null)
  note "$corner hierarchical: $(elapsed "$start") s, status $status, its own verdict ${verdict:-missing}"

  start=$(date +%s)
  FLAT_VIEWS_TOP=$TOP FLAT_VIEWS_CORNER=$corner FLAT_VIEWS_SDC=$SDC FLAT_VIEWS_NETLIST=$out_dir/${TOP}_flat.v \
    FLAT_VIEWS_SPEF=$out_dir/${TOP}_flat_$corner.spef FLAT_VIEWS_RESULT=$check_dir/flat/$corner.txt \
    timeout 1800 "$STA" -no_init -no_splash -threads "$THREADS" -exit scripts/flat_views.tcl \
    > "$check_dir/flat_$corner.log" 2>&1
  note "$corner flat: $(elapsed "$start") s, status $?"
done

# Comparison
for file in "$out_dir/${TOP}_flat.v" "$out_dir"/${TOP}_flat_*.spef; do
  note "size: $(basename "$file") $(stat -c %s "$file") bytes"
done
"$PYTHON" scripts/flat_views.py compare --top "$TOP" --flat-dir "$check_dir/flat" \
  --hier-dir "$check_dir/hierarchical" --report "$out_dir/flat_views.rpt" --notes "$notes" --corners $CORNERS
status=$?
[ "$status" = 0 ] || fail "see $out_dir/flat_views.rpt"
echo "flat views: PASS"
