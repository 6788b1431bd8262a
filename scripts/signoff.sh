#!/usr/bin/env bash
# Full build and sign-off: every level to GDS, the signoff command at each level, and our own
# checks across the hierarchy. Every step is counted, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# One step, run in the foreground, with its log
step() {
  local name=$1
  shift
  echo "start $name ($(date -u +%H:%M))"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (log $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# The routed lane's views feed the top from its floorplan on
LANE_VIEWS=(LANE_LEF=build/harq_lane/views/harq_lane.lef LANE_LIB_SLOW=build/harq_lane/views/harq_lane_SS.lib)

# Lane to GDS and views, then its sign-off
step lane_layout make kit gds-lane views-lane THREADS="$THREADS"
step signoff_harq_lane signoff run signoff/harq_lane.toml -j 4 --record

# Top to GDS on the routed lane, then its sign-off
step top_layout make gds-top "${LANE_VIEWS[@]}" THREADS="$THREADS"
step signoff_harq signoff run signoff/harq.toml -j 4 --record

# Our own checks across the hierarchy and on the final netlists and layouts
step hierarchy make check-hierarchy
step clock_slew make check-clock-slew
step scan_shift make scan-shift
step reset_xcheck_netlist make reset-xcheck-netlist

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
