#!/usr/bin/env bash
# Hand-off views of the frozen design and the ECO in one folder with a manifest. Usage: handoff.sh OUT_DIR
set -u -o pipefail
cd "$(dirname "$0")/.."

OUT=${1:?usage: scripts/handoff.sh OUT_DIR}
LANE=harq_lane
TOP=harq
LANE_DIR=${LANE_DIR:-build/$LANE}
TOP_DIR=${TOP_DIR:-build/$TOP}
ECO_LANE_DIR=${ECO_LANE_DIR:-build/eco/$LANE}
ECO_TOP_DIR=${ECO_TOP_DIR:-build/eco/$TOP}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff}
LANE_PIN_ORDER=${LANE_PIN_ORDER:-$LANE_DIR/floorplan/pin_order.txt}
FLAT_VIEWS=${FLAT_VIEWS:-scripts/flat_views.sh}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
export THREADS=${THREADS:-4}

for name in SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIB; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL: $name is not set (flow/common.mk exports it, so run this from make)"
    exit 1
  fi
done

STAGE=$OUT.tmp
WORK=$OUT.work
rm -rf "$STAGE" "$WORK"
mkdir -p "$STAGE" "$WORK"

failures=()
fail() {
  echo "FAIL  $*"
  failures+=("$*")
}
pass() {
  echo "pass  $*"
}

# One input copied into the hand-off
take() {
  if [ ! -f "$1" ]; then
    fail "missing $1"
    return 1
  fi
  mkdir -p "$(dirname "$2")"
  cp "$1" "$2"
}

# One OpenROAD session; the caller sets its environment
openroad_session() {
  timeout 3600 $OPENROAD -no_init -no_splash -threads "$THREADS" -exit "$2" > "$1" 2>&1
}

# Sign-off run: its verdict, and every input that it lists still as it was judged
signoff_run() {
  local half=$1 run=$2
  local report=$SIGNOFF_DIR/$run/report.json
  if [ ! -f "$report" ]; then
    fail "$half: no sign-off report $report"
    return
  fi
  local result
  if ! result=$("$PYTHON" - "$report" <<'EOF'
import hashlib
import json
import os
import sys

report = json.load(open(sys.argv[1]))
inputs = report.get("inputs") or {}
if "verdict" not in report or not inputs:
    sys.exit(f"{sys.argv[1]} gives no verdict or no inputs")
print(report["verdict"])
for path, digest in sorted(inputs.items()):
    if not os.path.isfile(path):
        print(f"{path} (missing)")
        continue
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        print(f"{path} (changed)")
EOF
  ); then
    fail "$half: $report can't be read"
    return
  fi
  local verdict
  verdict=$(head -n 1 <<< "$result")
  local changed
  changed=$(tail -n +2 <<< "$result")
  echo "$run SIGNOFF $verdict" >> "$STAGE/$half/signoff.txt"
  if [ -n "$changed" ]; then
    fail "$half: sign-off run $run judged other inputs than these: $(echo $changed)"
  else
    pass "$half: sign-off run $run ($verdict) on the current inputs"
  fi
}

# A Liberty view's session must have read the kit's Liberty of its own corner and of no other, and
# its log must name every Liberty file that it read. With several corners loaded, every view gets
# the slow corner's clock-to-output.
liberty_session() {
  local half=$1 log=$2 corner=$3 libs=$4
  if [ ! -f "$log" ]; then
    fail "$half: missing $log"
    return 1
  fi
  local expected listed foreign absent
  expected=$(for lib in $libs $SRAM_LIB; do basename "$lib"; done | sort -u)
  listed=$(grep -oE '[^][[:space:]"{}]+\.lib(\.gz)?' "$log" | grep -vE "(^|/)${LANE}_[A-Z]+\.lib$" |
    xargs -r -n 1 basename | sort -u)
  if [ -z "$listed" ]; then
    fail "$half: $log names no Liberty file, so the corner of the $corner view's session is unproven"
    return 1
  fi
  foreign=$(comm -13 <(echo "$expected") <(echo "$listed"))
  absent=$(comm -23 <(echo "$expected") <(echo "$listed"))
  if [ -n "$foreign" ]; then
    fail "$half: the $corner view's session read Liberty of another corner or kit: $(echo $foreign)"
    return 1
  fi
  if [ -n "$absent" ]; then
    fail "$half: the $corner view's session did not read $(echo $absent)"
    return 1
  fi
  pass "$half: the $corner view's session read the $corner Liberty alone ($(echo "$listed" | wc -l) files)"
}

# Standalone SDC of one level and mode, proved by equal worst slacks at SS
standalone_sdc() {
  local half=$1 design=$2 mode=$3 odb=$4 spef=$5 libs=$6
  local work=$WORK/$half/sdc
  mkdir -p "$work" "$STAGE/$half/sdc"
  local original=constraints/${design}_$mode.sdc
  local copy=$work/${design}_$mode.sdc
  for input in "$original" "$odb" "$spef" $libs; do
    if [ ! -f "$input" ]; then
      fail "$half: missing $input"
      return 1
    fi
  done
  local kind
  for kind in original standalone; do
    if ! SDC_ODB=$odb SDC_SPEF=$spef SDC_LIBS=$libs SDC_ORIGINAL=$original SDC_STANDALONE=$copy SDC_READ=$kind \
        openroad_session "$work/${design}_${mode}_$kind.log" scripts/standalone_sdc.tcl; then
      fail "$half: $design $mode, the $kind SDC's session stopped ($(grep -a -m 1 -E '^Error' "$work/${design}_${mode}_$kind.log"))"
      return 1
    fi
  done

  # Parasitics of another layout are read with warnings that name the SPEF
  local mismatched
  mismatched=$(grep -a -c -F "$spef line" "$work/${design}_${mode}_original.log")
  local original_slack standalone_slack pins
  original_slack=$(grep -a -oP '^standalone_sdc: original setup \K\S+ hold \S+' "$work/${design}_${mode}_original.log")
  standalone_slack=$(grep -a -oP '^standalone_sdc: standalone setup \K\S+ hold \S+' "$work/${design}_${mode}_standalone.log")
  pins=$(grep -a -oP '^standalone_sdc: at_mean_arrival \K\S+ chose \S+' "$work/${design}_${mode}_original.log" |
    sed 's/ chose /: /' | paste -sd ' ')
  local setup_original hold_original setup_standalone hold_standalone
  read -r setup_original _ hold_original <<< "$original_slack"
  read -r setup_standalone _ hold_standalone <<< "$standalone_slack"
  printf '%-10s %-6s %10s %10s %10s %10s  %s\n' "$design" "$mode" "${setup_original:-none}" "${setup_standalone:-none}" \
    "${hold_original:-none}" "${hold_standalone:-none}" "$pins" > "$work/${design}_$mode.row"
  if [ "$mismatched" != 0 ]; then
    fail "$half: $design $mode, $spef does not fit $odb ($mismatched warnings)"
  elif [ -z "$original_slack" ] || [ "$original_slack" != "$standalone_slack" ]; then
    fail "$half: $design $mode, worst slacks differ: original ${original_slack:-none}, standalone ${standalone_slack:-none}"
  else
    cp "$copy" "$STAGE/$half/sdc/${design}_$mode.sdc"
    pass "$half: $design $mode standalone SDC, setup $setup_standalone and hold $hold_standalone ps in both ($pins)"
  fi
}

# One half: the frozen design or the ECO
handoff_half() {
  local half=$1 lane_dir=$2 top_dir=$3 lane_run=$4 top_run=$5
  local stage=$STAGE/$half
  mkdir -p "$stage" "$WORK/$half"
  echo "== $half"

  # Sign-off runs whose exports are handed off
  signoff_run "$half" "$lane_run"
  signoff_run "$half" "$top_run"

  # GDS
  take "$lane_dir/final/$LANE.gds" "$stage/gds/$LANE.gds"
  take "$top_dir/final/$TOP.gds" "$stage/gds/$TOP.gds"

  # Netlists of each level, and the flat netlist with its parasitics
  local lane_netlist=$SIGNOFF_DIR/$lane_run/layout/final.v
  local top_netlist=$SIGNOFF_DIR/$top_run/layout/final.v
  take "$lane_netlist" "$stage/netlist/$LANE.v"
  take "$top_netlist" "$stage/netlist/$TOP.v"
  local flat=$WORK/$half/flat
  mkdir -p "$flat"
  if [ ! -x "$FLAT_VIEWS" ]; then
    fail "$half: $FLAT_VIEWS is missing, so there is no flat netlist"
  elif ! timeout 7200 "$FLAT_VIEWS" "$top_netlist" "$lane_netlist" "$SIGNOFF_DIR/$top_run/parasitics" \
      "$SIGNOFF_DIR/$lane_run/parasitics" "$flat" > "$WORK/$half/flat_views.log" 2>&1; then
    fail "$half: $FLAT_VIEWS failed (log $WORK/$half/flat_views.log)"
  else
    local flat_ok=1
    mkdir -p "$stage/flat"
    for file in harq_flat.v harq_flat_SS.spef harq_flat_TT.spef harq_flat_FF.spef flat_views.rpt; do
      if [ -f "$flat/$file" ]; then
        mv "$flat/$file" "$stage/flat/$file"
      else
        fail "$half: $FLAT_VIEWS wrote no $file"
        flat_ok=0
      fi
    done
    [ "$flat_ok" = 1 ] && pass "$half: flat netlist and parasitics at SS, TT and FF"
  fi

  # Lane abstract and Liberty, each view from a session of its own corner
  take "$lane_dir/views/$LANE.lef" "$stage/lef/$LANE.lef"
  local corner libs
  for corner in SS TT FF; do
    case $corner in
      SS) libs=$SLOW_LIBS ;;
      TT) libs=$TYPICAL_LIBS ;;
      FF) libs=$FAST_LIBS ;;
    esac
    liberty_session "$half" "$lane_dir/views/views_$corner.log" "$corner" "$libs"
    take "$lane_dir/views/${LANE}_$corner.lib" "$stage/lib/${LANE}_$corner.lib"
  done

  # Standalone SDC by level and mode, two sessions at a time
  local design mode
  for design in $LANE $TOP; do
    local odb spef extra
    if [ "$design" = "$LANE" ]; then
      odb=$lane_dir/final/$LANE.odb
      spef=$SIGNOFF_DIR/$lane_run/parasitics/SS.spef
      extra=
    else
      odb=$top_dir/final/$TOP.odb
      spef=$SIGNOFF_DIR/$top_run/parasitics/SS.spef
      extra=$lane_dir/views/${LANE}_SS.lib
    fi
    for mode in func shift; do
      standalone_sdc "$half" "$design" "$mode" "$odb" "$spef" "$extra" > "$WORK/$half/sdc_${design}_$mode.txt" &
    done
    wait
    cat "$WORK/$half/sdc_${design}_func.txt" "$WORK/$half/sdc_${design}_shift.txt"
    if grep -q '^FAIL' "$WORK/$half/sdc_${design}_func.txt" "$WORK/$half/sdc_${design}_shift.txt"; then
      failures+=("$half: $design standalone SDC")
    fi
  done
  if [ -n "$(ls "$STAGE/$half/sdc/"*.sdc 2> /dev/null)" ]; then
    {
      echo "Worst slack in ps at SS on the final layouts, with the original SDC and its standalone copy"
      echo
      printf '%-10s %-6s %10s %10s %10s %10s  %s\n' level mode setup setup hold hold "reference pins"
      printf '%-10s %-6s %10s %10s %10s %10s\n' "" "" original standalone original standalone
      for design in $LANE $TOP; do
        cat "$WORK/$half/sdc/${design}_func.row" "$WORK/$half/sdc/${design}_shift.row" 2> /dev/null
      done
    } > "$stage/sdc/standalone_sdc.rpt"
  fi

  # Partition budgets and the clock arrival that they count from
  mkdir -p "$stage/partition"
  if tclsh scripts/port_budgets.tcl "$lane_dir/final/final.rpt" "$lane_dir/views" \
      constraints/${LANE}_func.sdc constraints/${LANE}_shift.sdc > "$WORK/$half/${LANE}_budgets.txt" \
      2> "$WORK/$half/port_budgets.log"; then
    cp "$WORK/$half/${LANE}_budgets.txt" "$stage/partition/"
    pass "$half: port budgets"
  else
    fail "$half: port budgets ($(head -n 1 "$WORK/$half/port_budgets.log"))"
  fi

  # Pin order of the final lane, which must be the floorplan's that the top was checked against
  local pins=$WORK/$half/${LANE}_pins.txt
  if ! PIN_ODB=$lane_dir/final/$LANE.odb PIN_FILE=$pins \
      openroad_session "$WORK/$half/pin_order.log" scripts/pin_order.tcl; then
    fail "$half: pin order ($(grep -a -m 1 -E '^Error' "$WORK/$half/pin_order.log"))"
  elif [ ! -f "$LANE_PIN_ORDER" ]; then
    fail "$half: missing $LANE_PIN_ORDER"
  elif ! cmp -s "$pins" "$LANE_PIN_ORDER"; then
    fail "$half: the final lane's pins differ from the floorplan's: $(diff "$LANE_PIN_ORDER" "$pins" | grep -E '^[<>]' | head -n 4 | paste -sd ';')"
  else
    cp "$pins" "$stage/partition/"
    pass "$half: pin order, $(grep -vc '^#' "$pins") pin shapes as at the floorplan"
  fi
}

handoff_half frozen "$LANE_DIR" "$TOP_DIR" "$LANE" "$TOP"
handoff_half eco "$ECO_LANE_DIR" "$ECO_TOP_DIR" "${LANE}_eco" "${TOP}_eco"

# ECO database and its list of changes
echo "== eco database"
for kind in odb def; do
  take "$ECO_LANE_DIR/final/$LANE.$kind" "$STAGE/eco/database/$LANE.$kind"
  take "$ECO_TOP_DIR/final/$TOP.$kind" "$STAGE/eco/database/$TOP.$kind"
done
take "$ECO_LANE_DIR/change/changed_cells.txt" "$STAGE/eco/database/changed_cells.txt"
take "$ECO_LANE_DIR/change/lane_patch.rpt" "$STAGE/eco/database/lane_patch.rpt"

# Manifest
if ! commit=$(git rev-parse HEAD) || ! changes=$(git status --porcelain); then
  fail "no commit to name in the manifest"
fi
{
  echo "commit ${commit:-unknown} (working tree $([ -n "${changes:-}" ] && echo dirty || echo clean))"
  echo "date $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  (cd "$STAGE" && find . -type f ! -name manifest.txt -printf '%P\n' | LC_ALL=C sort | while read -r path; do
    echo "$path $(stat -c %s "$path") $(sha256sum "$path" | cut -d ' ' -f 1)"
  done)
} > "$STAGE/manifest.txt"

# The folder is replaced only when every item passed; a failed run leaves its stage for a look
if [ ${#failures[@]} -gt 0 ]; then
  echo "handoff: FAIL, ${#failures[@]} items; the unfinished folder is $STAGE"
  exit 1
fi
rm -rf "$OUT"
mv "$STAGE" "$OUT"
echo "handoff: PASS, $(($(wc -l < "$OUT/manifest.txt") - 2)) files in $OUT"
