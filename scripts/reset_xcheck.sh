#!/bin/bash
# Four-state reset simulation of the RTL in Icarus; fails if a control output is unknown after reset.
# Files named on the command line stand in for the RTL files of the same name.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/xcheck
mkdir -p "$work"

files=()
for file in "$root/rtl/harq_pkg.sv" "$root"/rtl/*.sv; do
  name=$(basename "$file")
  if [ "$name" = harq_pkg.sv ] && [ ${#files[@]} -gt 0 ]; then
    continue
  fi
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      file=$replacement
    fi
  done
  files+=("$file")
done

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s harq_xcheck_tb \
    "$root/tb/harq_xcheck_tb.sv" "${files[@]}" "$root"/tb/models/*.v; then
  echo "XCHECK FAIL: the RTL does not compile in Icarus"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
cat "$work/xcheck.log"

if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$work/xcheck.log" || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
  exit 1
fi
exit 0
