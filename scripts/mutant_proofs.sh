#!/bin/bash
# Proofs that the surviving control mutants change no output, each beside a case that must fail
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}
limit=${FORMAL_TIMEOUT:-600}

fail() {
  echo "MUTANT PROOFS FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# Exact substitution into $text, refused unless the search text occurs exactly once
substitute() {
  local search=$1
  local replacement=$2
  local rest=${text//"$search"/}
  local count=$(( (${#text} - ${#rest}) / ${#search} ))
  if [ "$count" -ne 1 ]; then
    echo "'$search' occurs $count times"
    return 1
  fi
  text=${text/"$search"/"$replacement"}
}

# One case: the mutated copy, the filled-in job, sby, and its verdict against the expected one
run_case() {
  local proof=$1 case=$2 file=$3 module=$4 search=$5 replacement=$6 expected=$7
  local folder=$work/$proof/$case
  local job=$folder/${proof}_$case
  rm -rf "$folder"
  mkdir -p "$folder"

  [ -f "$root/$file" ] || { echo "no $file"; return 1; }
  text=$(< "$root/$file")
  substitute "$search" "$replacement" || return 1
  substitute "module $module" "module ${module}_mutant" || return 1
  printf '%s\n' "$text" > "$folder/mutant.sv"

  [ -f "$root/formal/$proof.sby" ] || { echo "no formal/$proof.sby"; return 1; }
  sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$folder#g" "$root/formal/$proof.sby" > "$folder/$proof.sby"

  local begin=$SECONDS
  (cd "$folder" && timeout "$limit" sby -f "$proof.sby" "$case" > sby.log 2>&1)
  local code=$?
  seconds=$((SECONDS - begin))
  if [ $code -eq 124 ]; then
    echo "timed out after $limit s"
    return 1
  fi

  local status
  status=$(awk '{print $1; exit}' "$job/status" 2> /dev/null)
  if [ "$status" != "$expected" ]; then
    echo "sby gave ${status:-no status} (exit $code) where $expected was expected, log $folder/sby.log"
    return 1
  fi

  # A failing case counts only when the output comparison itself fails
  if [ "$expected" = FAIL ]; then
    local line
    line=$(grep -n 'assert (original_out == mutant_out);' "$root/formal/$proof.sv" | cut -d: -f1)
    if [ -z "$line" ] || ! grep -q "failed assertion .* at $proof.sv:$line\." "$folder/sby.log"; then
      echo "the failure is not at the output comparison, log $folder/sby.log"
      return 1
    fi
  fi
}

# One case of a proof, added to the proof's line
check() {
  local case=$2 expected=$7
  seconds=0
  if run_case "$@" > "$work/message.txt"; then
    if [ "$expected" = PASS ]; then
      summary+=" $case proved in $seconds s,"
    else
      summary+=" $case fails as it must in $seconds s,"
    fi
  else
    verdict=FAIL
    summary+=" $case: $(tr '\n' ' ' < "$work/message.txt" | sed 's/ *$//'),"
  fi
}

finish() {
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
    echo "pass  $1:${summary%,}"
  else
    failed=$((failed + 1))
    echo "FAIL  $1:${summary%,}"
  fi
  summary=""
  verdict=pass
}

passed=0
failed=0
summary=""
verdict=pass

# Proofs and their cases
# Each case gives the RTL file and module, the text of the mutation and its replacement, and the
# result that it must give. The survivor's case must prove. The other case holds a mutation that
# shows, or the survivor with one assumption dropped, and must fail at the output comparison.
check readout_active survivor rtl/harq_readout.sv harq_readout \
  "          active <= 1'b0;" "          active <= 1'b1;" PASS
check readout_active showing rtl/harq_readout.sv harq_readout \
  "          active <= 1'b0;" "          active <= 1'b1;" FAIL
finish readout_active

check row_walk_stop survivor rtl/harq_row_walk.sv harq_row_walk \
  "(from_first[s] || below_stop[s])" "(from_first[s] || (below_stop[s] && (s != 3)))" PASS
check row_walk_stop showing rtl/harq_row_walk.sv harq_row_walk \
  "(from_first[s] || below_stop[s])" "(from_first[s] || (below_stop[s] && (s != 2)))" FAIL
finish row_walk_stop

check setup_check survivor rtl/harq_setup.sv harq_setup \
  "if (state == S_CHECK) begin" "if (1'b1) begin" PASS
check setup_check showing rtl/harq_setup.sv harq_setup \
  "if (state == S_CHECK) begin" "if (1'b1) begin" FAIL
finish setup_check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
