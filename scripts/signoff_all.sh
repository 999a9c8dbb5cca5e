#!/bin/bash
# Every step runs even after a failure, and the exit status is 1 if any failed.
set -u
threads=${NUM_CORES:-8}
out=build/signoff
# RELEASES names the releases to sign off, both by default. With 1.1 alone,
# release 1.0's results of the last run stay in place, and only release 1.1's
# steps are run again.
releases=${RELEASES:-1.0 1.1}
mkdir -p $out
if [[ " $releases " == *" 1.0 "* ]]; then
  rm -f $out/steps.txt
  git describe --always --dirty > $out/commit.txt
else
  touch $out/steps.txt
  sed -i '/-insert \|^insert /d' $out/steps.txt
fi
git describe --always --dirty > $out/commit_insert.txt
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

if [[ " $releases " == *" 1.0 "* ]]; then

# SIGN-OFF
# OPEN (every miss on the pending list) exits 0, FAIL exits 1. The checks that
# need no sign-off output run beside it, and the clock report and the idle
# power read its extracted parasitics afterwards.
step signoff signoff run signoff/wadebridge_bert.toml -j $threads --record --out $out/full &
signoff_job=$!

# Release 1.1's ECO needs only release 1.0's final database, so it is built
# beside release 1.0's sign-off.
step insert make --no-print-directory insert NUM_CORES=$threads &
insert_job=$!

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

else
  step insert make --no-print-directory insert NUM_CORES=$threads &
  insert_job=$!
fi

# RELEASE 1.1
# The ECO of release 1.1, built from release 1.0's final database, is signed
# off with its own configuration, and every own check runs again on
# its database, chain list, patched sources and extraction. Both sign-off runs
# record their figures, so the second waits for the first.
insert=build/flow/results/sky130hd/wadebridge_bert/insert
insert_vars="FINAL_ODB=$insert/6_final.odb SCAN_CHAINS=$insert/scan_chains.txt"
wait $insert_job || failed+=("insert")
step signoff-insert signoff run signoff/wadebridge_bert_insert.toml -j $threads --record --out $out/insert &
signoff_insert_job=$!
step views-insert make --no-print-directory views-insert-only NUM_CORES=2
step views-case-insert make --no-print-directory views-case $insert_vars VIEWS_DIR=build/views_insert
step floorplan-insert make --no-print-directory check-floorplan-final $insert_vars NUM_CORES=2
step four-state-insert make --no-print-directory four-state FOUR_STATE_FILES=build/eco/source/files.f \
  FOUR_STATE_BENCH=build/eco/source/tb/four_state_tb.v FOUR_STATE_OUT=build/four_state_insert
step scan-flush-insert make --no-print-directory scan-flush $insert_vars SCAN_FLUSH_BUILD=build/scan_flush_insert
step scan-flush-case-insert make --no-print-directory scan-flush-case $insert_vars SCAN_FLUSH_BUILD=build/scan_flush_insert

wait $signoff_insert_job || failed+=("signoff-insert")
insert_spef=$out/insert/parasitics
step clock-report-insert make --no-print-directory clock-report $insert_vars CLOCK_PARASITICS=$insert_spef \
  CLOCK_WORK=build/clock_report_insert
step clock-report-case-insert make --no-print-directory clock-report-case $insert_vars CLOCK_WORK=build/clock_report_insert
step idle-power-insert make --no-print-directory idle-power $insert_vars SPEF_TT=$insert_spef/tt_025C_1v80.spef \
  IDLE_POWER_DIR=build/idle_power_insert IDLE_POWER_DESIGN=eco/design.json
step idle-power-case-insert make --no-print-directory idle-power-case $insert_vars SPEF_TT=$insert_spef/tt_025C_1v80.spef \
  IDLE_POWER_DIR=build/idle_power_insert IDLE_POWER_DESIGN=eco/design.json

python3 scripts/signoff_summary.py $out runs/signoff_result.rst

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
