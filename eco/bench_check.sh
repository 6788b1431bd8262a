#!/bin/bash
# One bench test on the frozen and the ECO build: it must fail on a decoder word on the first and pass on the second.
# Usage: eco/bench_check.sh TEST FROZEN_BENCH ECO_BENCH LOG_DIR
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 TEST FROZEN_BENCH ECO_BENCH LOG_DIR"
  exit 2
fi
test_name=$1
frozen_bench=$2
eco_bench=$3
logs=$4
mkdir -p "$logs"

# Runs a build; a crash, a time-out or a missing binary leaves a status other than 0
run_bench() {
  local bench=$1
  local log=$2
  if [ ! -x "$bench" ]; then
    echo "no bench at $bench" > "$log"
    return 1
  fi
  timeout 300 "$bench" +verilator+seed+1 "+test=$test_name" +period_ns=0.941 > "$log" 2>&1
}

# Last BENCH line of a log
verdict() {
  grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1
}

run_bench "$frozen_bench" "$logs/frozen.log"
frozen_status=$?
run_bench "$eco_bench" "$logs/eco.log"
eco_status=$?

frozen_verdict=$(verdict "$logs/frozen.log")
eco_verdict=$(verdict "$logs/eco.log")
word_error='ERROR lane [0-9]* codeblock [0-9]* word [0-9]*: got'
frozen_words=$(grep -c "$word_error" "$logs/frozen.log")
frozen_errors=$(grep -c 'ERROR' "$logs/frozen.log")
eco_words=$(grep -c "$word_error" "$logs/eco.log")
eco_errors=$(grep -c 'ERROR' "$logs/eco.log")

printf '%-8s %-7s %-24s %-12s %s\n' build status verdict "word errors" "all errors"
printf '%-8s %-7s %-24s %-12s %s\n' frozen "$frozen_status" "${frozen_verdict:-none}" "$frozen_words" "$frozen_errors"
printf '%-8s %-7s %-24s %-12s %s\n' eco "$eco_status" "${eco_verdict:-none}" "$eco_words" "$eco_errors"

# The frozen build must end normally with a failing verdict, and fail on read-back data rather than
# on an unknown test, a time-out or a bench fault
failed=0
if [ "$frozen_status" -ne 0 ] || [[ "$frozen_verdict" != "BENCH FAIL"* ]] || [ "$frozen_words" -eq 0 ]; then
  echo "ECO BENCH CHECK FAIL: test $test_name does not fail on the frozen RTL by a decoder word ($logs/frozen.log)"
  failed=1
fi
if [ "$eco_status" -ne 0 ] || [ "$eco_verdict" != "BENCH PASS" ] || [ "$eco_errors" -ne 0 ]; then
  echo "ECO BENCH CHECK FAIL: test $test_name does not pass on the ECO RTL ($logs/eco.log)"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "ECO BENCH CHECK PASS: test $test_name fails on the frozen RTL and passes on the ECO RTL"
