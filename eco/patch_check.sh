#!/bin/bash
# Proof of the lane's netlist patch on the frozen database, and the same proof without the edits,
# which must fail at exactly the changed registers.
# Usage: eco/patch_check.sh PATCH_DIR ECO_NETLIST CHECK_DIR
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PATCH_DIR ECO_NETLIST CHECK_DIR"
  exit 2
fi
patch_dir=$1
eco_netlist=$2
check_dir=$3
openroad=${OPENROAD:-openroad}
yosys=${YOSYS:-yosys}
mkdir -p "$check_dir"

# Frozen lane through the change stage's lines up to legalization, with and without the edits
for edits in 1 0; do
  out=$check_dir/edits_$edits
  rm -rf "$out"
  mkdir -p "$out"
  start=$SECONDS
  DESIGN=harq_lane CHANGE_DB=build/harq_lane/final/harq_lane.odb CHANGE_EDITS=eco/lane_patch.tcl \
    CHANGE_DIR=$out CHANGE_SDC=constraints/harq_lane_func.sdc SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
    ECO_PATCH_DATA=$patch_dir/lane_patch_data.tcl PATCH_EDITS=$edits \
    $openroad -no_init -no_splash -threads "$THREADS" -exit eco/lane_patch_check.tcl > "$out/check.log" 2>&1
  status=$?
  echo "edits $edits: OpenROAD status $status, $((SECONDS - start)) s ($out/check.log)"
  if [ $status -ne 0 ] || [ ! -s "$out/harq_lane.v" ]; then
    echo "ECO PATCH CHECK FAIL: the session with edits $edits ended without a netlist"
    exit 1
  fi

  # The clock tree stage's gate parts are folded onto their gates for the proof by name
  if ! ${PYTHON:-python3} eco/fold_gates.py "$out/harq_lane.v" "$out/harq_lane_folded.v"; then
    echo "ECO PATCH CHECK FAIL: the gate parts of the session with edits $edits could not be folded"
    exit 1
  fi

  start=$SECONDS
  COMPARE_GOLD=$eco_netlist COMPARE_GATE=$out/harq_lane_folded.v COMPARE_DIR=$out/compare \
    $yosys -q -c eco/lane_compare.tcl -l "$out/compare.log" > /dev/null
  status=$?
  echo "edits $edits: proof status $status, $((SECONDS - start)) s ($out/compare.log)"
  if [ $status -ne 0 ] || [ ! -f "$out/compare/differing.txt" ]; then
    echo "ECO PATCH CHECK FAIL: the proof with edits $edits did not run to its end"
    exit 1
  fi
done

patched=$(wc -l < "$check_dir/edits_1/compare/differing.txt")
frozen=$(wc -l < "$check_dir/edits_0/compare/differing.txt")
changed=$(wc -l < "$patch_dir/compare_synth/differing.txt")
printf '%-24s %s\n' netlist "points that differ from the ECO netlist"
printf '%-24s %s\n' "frozen with the patch" "$patched"
printf '%-24s %s\n' "frozen without it" "$frozen"
printf '%-24s %s\n' "changed registers" "$changed"

# With the edits nothing may differ; without them exactly the changed registers must
failed=0
if [ "$patched" -ne 0 ]; then
  echo "ECO PATCH CHECK FAIL: the patched lane differs from the ECO netlist ($check_dir/edits_1/compare/differing.txt)"
  failed=1
fi
if ! cmp -s "$check_dir/edits_0/compare/differing.txt" "$patch_dir/compare_synth/differing.txt"; then
  echo "ECO PATCH CHECK FAIL: without the edits the proof does not fail at exactly the changed registers"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "ECO PATCH CHECK PASS: the patched lane equals the ECO netlist, and the frozen lane differs at the $changed changed registers"
