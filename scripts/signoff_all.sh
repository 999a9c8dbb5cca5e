#!/bin/bash
# Every step runs even after a failure, and the exit status is 1 if any failed.
set -u
threads=${NUM_CORES:-8}
out=build/signoff
mkdir -p $out
rm -f $out/steps.txt
git describe --always --dirty > $out/commit.txt
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local status=0
  "$@" > $out/$name.log 2>&1 || status=1
  if [ $status -eq 0 ]; then
    echo "$name: passed"
    echo "$name passed" >> $out/steps.txt
  else
    echo "$name: FAILED (see $out/$name.log)"
    echo "$name failed" >> $out/steps.txt
    failed+=("$name")
  fi
  tail -n 3 $out/$name.log
  return $status
}

# SIGN-OFF
# OPEN (every miss on the pending list) exits 0, FAIL exits 1. The checks that
# need no sign-off output run beside it, and the clock report and the idle
# power read its extracted parasitics afterwards.
step signoff signoff run signoff/wadebridge_bert.toml -j $threads --record --out $out/full &
signoff_job=$!

# HAND-OFF VIEWS
step views make --no-print-directory views NUM_CORES=2
step views-case make --no-print-directory views-case

# OWN CHECKS AND THEIR BAD CASES
step floorplan make --no-print-directory check-floorplan-final NUM_CORES=2
step floorplan-case make --no-print-directory check-floorplan-case NUM_CORES=2
step four-state make --no-print-directory four-state
step four-state-case make --no-print-directory four-state-case
step scan-flush make --no-print-directory scan-flush
step scan-flush-case make --no-print-directory scan-flush-case

wait $signoff_job || failed+=("signoff")
step clock-report make --no-print-directory clock-report
step clock-report-case make --no-print-directory clock-report-case
step idle-power make --no-print-directory idle-power
step idle-power-case make --no-print-directory idle-power-case

python3 scripts/signoff_summary.py $out runs/signoff_result.rst

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
