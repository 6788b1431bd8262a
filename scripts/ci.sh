#!/usr/bin/env bash
# CI: function checks of both levels, the flow through placement, early sign-off and our own checks.
# Every step is counted, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# Result of one step from its exit status file
record() {
  local name=$1
  local status
  status=$(cat "$LOGS/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (status $status, log $LOGS/$name.log)"
    tail -n 30 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# Run a step in the background; its status lands beside its log
start() {
  local name=$1
  shift
  ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.status" ) &
}

# The top's floorplan check must refuse a lane moved off its edge, on that lane's channel alone
check_top_case() {
  local report=$LOGS/check_top_case.rpt
  if CHECK_ODB=build/harq/place/harq.odb CHECK_EDITS=tests/cases/top_lane_off_edge.tcl CHECK_REPORT=$report \
      openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl; then
    echo "the check passed a lane moved off its edge"
    return 1
  fi
  grep "^FAIL" "$report" || return 1
  [ "$(grep -c '^FAIL' "$report")" = 1 ] && grep -q "^FAIL  u_lane0 north edge channel " "$report"
}

# Plain kit views first, since the stages below unpack them side by side
make kit > "$LOGS/kit.log" 2>&1
echo $? > "$LOGS/kit.status"

# Function checks on the sources, beside the flow
start signoff_harq_function \
  signoff run signoff/harq.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_harq
start signoff_harq_lane_function \
  signoff run signoff/harq_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_harq_lane
start reset_xcheck scripts/reset_xcheck.sh
start mutant_proofs make mutant-proofs

# Lane through global placement with its floorplan and constraint checks, top synthesis beside it
start ci_lane make ci-lane THREADS="$THREADS"
start synth_top make synth-top THREADS="$THREADS"
while [ ! -f "$LOGS/ci_lane.status" ] || [ ! -f "$LOGS/synth_top.status" ]; do
  sleep 5
done

# Early sign-off of the placed lane, then the top's placement on the lane's views
if [ "$(cat "$LOGS/ci_lane.status")" = 0 ]; then
  start signoff_harq_lane_early \
    signoff run signoff/harq_lane.toml --early build/harq_lane/place/harq_lane.odb --out build/signoff/ci_harq_lane_early
  if [ "$(cat "$LOGS/synth_top.status")" = 0 ]; then
    make ci-top THREADS="$THREADS" > "$LOGS/ci_top.log" 2>&1
    echo $? > "$LOGS/ci_top.status"
    if [ "$(cat "$LOGS/ci_top.status")" = 0 ]; then
      check_top_case > "$LOGS/check_top_case.log" 2>&1
      echo $? > "$LOGS/check_top_case.status"
      signoff run signoff/harq.toml --early build/harq/place/harq.odb --out build/signoff/ci_harq_early \
        -D lane_lef=build/harq_lane/abstract/harq_lane.lef -D lane_views=build/harq/lane_views \
        > "$LOGS/signoff_harq_early.log" 2>&1
      echo $? > "$LOGS/signoff_harq_early.status"
    fi
  fi
fi
wait

for name in kit signoff_harq_function signoff_harq_lane_function reset_xcheck mutant_proofs ci_lane synth_top \
            signoff_harq_lane_early ci_top check_top_case signoff_harq_early; do
  record "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
