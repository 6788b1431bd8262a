#!/usr/bin/env bash
# Clock path slew of each level's final layout in every mode and corner, usage: check_clock_slew.sh [harq_lane] [harq]
set -u
cd "$(dirname "$0")/.."

OPENROAD=${OPENROAD:-openroad}
THREADS=${THREADS:-4}
OUT_DIR=${CLOCK_SLEW_OUT:-build/clock_slew_check}
SDC_DIR=${CLOCK_SLEW_SDC_DIR:-constraints}
LEVELS=${*:-harq_lane harq}
# The ECO design's sign-off runs are named LEVEL_eco
RUN_SUFFIX=${CLOCK_SLEW_RUN_SUFFIX:-}

for name in SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIB; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL: $name is not set (flow/common.mk exports it, so run this from make)"
    exit 1
  fi
done

# One session a level, mode and corner, so that no two parasitics or constraint sets meet
failed=()
for level in $LEVELS; do
  if [ "$level" != harq_lane ] && [ "$level" != harq ]; then
    echo "FAIL: unknown level $level"
    exit 1
  fi
  dir=$OUT_DIR/$level
  mkdir -p "$dir"
  rm -f "$dir"/*.rpt "$dir"/*.slews "$dir"/*.log
  for mode in func shift; do
    for corner in SS TT FF; do
      log=$dir/${mode}_$corner.log
      CLOCK_SLEW_LEVEL=$level CLOCK_SLEW_RUN=build/signoff/$level$RUN_SUFFIX CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_DIR=$dir \
        CLOCK_SLEW_SDC=$SDC_DIR/${level}_$mode.sdc \
        timeout 1800 "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit scripts/check_clock_slew.tcl > "$log" 2>&1
      status=$?
      report=$dir/${mode}_$corner.rpt
      echo "$level $mode $corner: status $status, log $log"
      grep -a -E '^(limit |clock network:|worst |over the limit|FAIL )' "$report" 2>/dev/null | sed 's/^/  /'
      if [ "$status" != 0 ] || [ "$(tail -n 1 "$report" 2>/dev/null)" != PASS ]; then
        [ -s "$report" ] || echo "  FAIL: no report; $(grep -a -E '^(Error|\[ERROR)' "$log" | tail -n 1)"
        failed+=("$level $mode $corner")
      fi
    done

    # Smallest ratio of SS to TT slew over the same pins, which the specification's limit rests on
    if [ -s "$dir/${mode}_TT.slews" ] && [ -s "$dir/${mode}_SS.slews" ]; then
      awk -v label="$level $mode" '
        /^#/ { next }
        FNR == NR { rise[$1] = $2; fall[$1] = $3; next }
        ($1 in rise) {
          if (rise[$1] > 0) { ratio = $2 / rise[$1]; if (count++ == 0 || ratio < low) { low = ratio; where = $1 " rise" } }
          if (fall[$1] > 0) { ratio = $3 / fall[$1]; if (count++ == 0 || ratio < low) { low = ratio; where = $1 " fall" } }
        }
        END { if (count) printf "  info: SS over TT slew in %s, smallest %.3f at %s, over %d pin edges\n", label, low, where, count }
      ' "$dir/${mode}_TT.slews" "$dir/${mode}_SS.slews"
    fi
  done
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "clock path slew: FAIL ($(IFS=,; echo "${failed[*]}" | sed 's/,/, /g'))"
  exit 1
fi
echo "clock path slew: PASS"
