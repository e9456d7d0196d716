#!/usr/bin/env bash
# Runs scan_shift_sim.sh on three broken copies of the placed database and passes only if it
# fails on each, with the fault named.
set -uo pipefail
cd "$(dirname "$0")/../../.."

good=${1:-build/orfs/results/asap7/lookup_engine/base/3_place.odb}
work=build/scan_bad
mkdir -p $work

if [ ! -r "$good" ]; then
  echo "FAIL: $good is missing; build the placed design first"
  exit 1
fi

declare -A expected=(
  [swap]='^FAIL: chain 3 ends at scan_out\[4\], not scan_out\[3\]'
  [cut]='^FAIL: chain 6 cannot be traced: no SI pin or scan_out follows flop 1 '
  [tie]='^FAIL: 1 of 16 chains do not shift as traced$'
)

missed=0
for fault in swap cut tie; do
  GOOD_ODB=$good BAD_ODB=$work/$fault.odb SCAN_FAULT=$fault \
    openroad -no_init -no_splash -exit tests/cases/scan_bad/break.tcl > $work/$fault-break.log 2>&1
  if [ $? -ne 0 ] || [ ! -r $work/$fault.odb ]; then
    echo "FAIL: could not write the $fault copy (see $work/$fault-break.log)"
    missed=1
    continue
  fi
  grep -E '^(swapped|cut|tied) ' $work/$fault-break.log

  scripts/scan_shift_sim.sh --out $work/$fault $work/$fault.odb > $work/$fault.log 2>&1
  status=$?
  cat $work/$fault.log
  if [ $status -eq 0 ]; then
    echo "FAIL: scan_shift_sim.sh passed the $fault copy"
    missed=1
  elif ! grep -q -E "${expected[$fault]}" $work/$fault.log; then
    echo "FAIL: scan_shift_sim.sh failed on the $fault copy without naming the fault"
    missed=1
  fi
done

# Only the tied chain may fail in the simulation.
if [ -r $work/tie.log ] && [ "$(grep -c -E '^ +[0-9]+  .*  PASS$' $work/tie.log)" -ne 15 ]; then
  echo "FAIL: the tied copy should leave exactly 15 chains passing"
  missed=1
fi
if ! grep -q -E '^ +5  .*  FAIL' $work/tie.log 2> /dev/null; then
  echo "FAIL: chain 5 was not reported in the tied copy"
  missed=1
fi

if [ $missed -ne 0 ]; then
  exit 1
fi
echo "PASS: scan_shift_sim.sh fails on the swapped, cut and tied copies and names each fault"
