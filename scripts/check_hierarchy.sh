#!/usr/bin/env bash
# Flat timing of every mode and corner, then the targets across the hierarchy
set -u
cd "$(dirname "$0")/.."

STA=${STA:-sta}
export OPENROAD=${OPENROAD:-openroad}
export THREADS=${THREADS:-4}
export FLAT_DIR=${FLAT_DIR:-build/flat_timing}
export HIER_FLAT_DIR=$FLAT_DIR
export HIER_REPORT=${HIER_REPORT:-build/hierarchy/check_hierarchy.rpt}
MODES=${FLAT_MODES:-func shift}
CORNERS=${FLAT_CORNERS:-SS TT FF}

for name in SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIB; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL: $name is not set (flow/common.mk exports it, so run this from make)"
    exit 1
  fi
done

mkdir -p "$FLAT_DIR" "$(dirname "$HIER_REPORT")"
rm -f "$FLAT_DIR"/*_clock.txt* "$FLAT_DIR"/*.rpt "$HIER_REPORT"

# One session a mode and corner, one after another: each holds about 4.5 GB
failed=()
for mode in $MODES; do
  for corner in $CORNERS; do
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout 1800 "$STA" -no_init -no_splash -threads "$THREADS" \
      -exit scripts/flat_timing.tcl > "$FLAT_DIR/${mode}_$corner.log" 2>&1
    status=$?
    log=$FLAT_DIR/${mode}_$corner.log
    echo "flat timing $mode $corner: status $status, $(( $(date +%s) - start )) s, log $log"
    grep -a -E '^(setup|hold|parasitics):|^unconstrained endpoints|^FAIL' "$log" | sed 's/^/  /'
    if ! grep -a -q -E '^flat timing .*: (PASS|FAIL)' "$log"; then
      echo "  FAIL: the session stopped early: $(grep -a -E '^Error' "$log" | tail -n 1)"
    fi
    if [ "$status" != 0 ] || ! grep -q '^PASS$' "$FLAT_DIR/${mode}_$corner.rpt" 2>/dev/null; then
      failed+=("flat_timing $mode $corner")
    fi
  done
done

timeout 1800 "$OPENROAD" -no_init -no_splash -exit scripts/check_hierarchy.tcl > "${HIER_REPORT%.rpt}.log" 2>&1
status=$?
grep -a -E '^(PASS|FAIL|info) ' "${HIER_REPORT%.rpt}.log"
if [ "$status" != 0 ] || [ "$(tail -n 1 "$HIER_REPORT" 2>/dev/null)" != PASS ]; then
  failed+=("check_hierarchy")
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "hierarchy checks: FAIL ($(IFS=,; echo "${failed[*]}" | sed 's/,/, /g'))"
  exit 1
fi
echo "hierarchy checks: PASS"
