#!/usr/bin/env bash
# Full build and sign-off of the frozen design or the ECO design: every level to GDS, the signoff
# command at each level, and our own checks across the hierarchy. Every step is counted, and the
# last line gives the totals. Usage: signoff.sh [frozen|eco]
set -u
cd "$(dirname "$0")/.."

DESIGN=${1:-frozen}
THREADS=${THREADS:-8}
LOGS=build/signoff_logs/$DESIGN
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step with its log. Its result goes into a file, so that steps can run in the background.
step() {
  local name=$1
  shift
  echo "start $name ($(date -u +%H:%M))"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.result"
    echo "pass  $name ($(date -u +%H:%M))"
  else
    echo fail > "$LOGS/$name.result"
    echo "FAIL  $name ($(date -u +%H:%M), log $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# One sign-off run. Its configuration's stamp is written first, so that make handoff later finds
# the run's exports up to date and does not run it again.
signoff_level() {
  make --no-print-directory "build/signoff/stamp/$1" && signoff run "signoff/$1.toml" -j 4 --record
}

case $DESIGN in
frozen)
  # Lane to GDS and views, then its sign-off
  step lane_layout make kit gds-lane views-lane THREADS="$THREADS"

  # The lane's sign-off runs beside the top's layout, which reads only the lane's views. The top's
  # sign-off reads the lane's report, so it waits for both.
  step signoff_harq_lane signoff_level harq_lane &
  step top_layout make gds-top THREADS="$THREADS"
  wait

  # The netlist simulations need only the final netlists
  step scan_shift make scan-shift &
  step reset_xcheck_netlist make reset-xcheck-netlist &
  step signoff_harq signoff_level harq
  wait

  # Checks on both levels' sign-off outputs
  step hierarchy make check-hierarchy
  step clock_slew make check-clock-slew
  ;;
eco)
  # The late change's bench run fails on the frozen RTL and passes on the ECO RTL
  step eco_bench_check make eco-bench-check &

  # The patch on the frozen routed lane, its views, and the frozen top streamed with it. The
  # frozen design is built first where it is missing.
  step eco_layout make kit eco-lane eco-top THREADS="$THREADS"
  wait
  step signoff_harq_lane_eco signoff_level harq_lane_eco
  step signoff_harq_eco signoff_level harq_eco

  # Our own checks on the ECO design's sign-off outputs
  ECO_RUNS=(FLAT_TOP_RUN=build/signoff/harq_eco FLAT_LANE_RUN=build/signoff/harq_lane_eco
    FLAT_DIR=build/eco/flat_timing HIER_REPORT=build/eco/hierarchy/check_hierarchy.rpt
    HIER_LANE_ODB=build/eco/harq_lane/final/harq_lane.odb HIER_TOP_ODB=build/eco/harq/final/harq.odb
    CLOCK_SLEW_RUN_SUFFIX=_eco CLOCK_SLEW_OUT=build/eco/clock_slew_check CLOCK_SLEW_LANE_VIEWS=build/eco/harq_lane/views
    LANE_NETLIST=$PWD/build/eco/harq_lane/final/harq_lane.v TOP_NETLIST=$PWD/build/eco/harq/final/harq.v
    GATESIM_DIR=$PWD/build/eco/gatesim_own)
  step hierarchy env "${ECO_RUNS[@]}" make check-hierarchy
  step clock_slew env "${ECO_RUNS[@]}" make check-clock-slew
  step scan_shift env "${ECO_RUNS[@]}" make scan-shift &
  step reset_xcheck_netlist env "${ECO_RUNS[@]}" make reset-xcheck-netlist
  wait
  ;;
*)
  echo "signoff.sh: unknown design $DESIGN (frozen or eco)"
  exit 2
  ;;
esac

# Totals from the steps' result files
passed=$(grep -lx pass "$LOGS"/*.result | wc -l)
failures=$(grep -Lx pass "$LOGS"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | paste -sd ' ')
failed=$(grep -Lx pass "$LOGS"/*.result | wc -l)
echo "signoff $DESIGN: $passed passed, $failed failed${failures:+ ($failures)}"
[ "$failed" -eq 0 ]
