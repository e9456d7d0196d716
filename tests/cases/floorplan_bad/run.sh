#!/usr/bin/env bash
# Runs check_floorplan.tcl on a broken copy of the placed database and passes only if the check
# fails on both edits.
set -uo pipefail
cd "$(dirname "$0")/../../.."

results=${RESULTS_DIR:-build/orfs/results/asap7/lookup_engine/base}
work=build/floorplan_bad
mkdir -p $work

for file in $results/3_place.odb $results/1_synth.odb; do
  if [ ! -r "$file" ]; then
    echo "FAIL: $file is missing; build the placed design first"
    exit 1
  fi
done

GOOD_ODB=$results/3_place.odb BAD_ODB=$work/bad.odb \
  openroad -no_init -no_splash -exit tests/cases/floorplan_bad/break.tcl > $work/break.log 2>&1
if [ $? -ne 0 ] || [ ! -r $work/bad.odb ]; then
  echo "FAIL: could not write the broken copy (see $work/break.log)"
  exit 1
fi

FLOORPLAN_CHECK_ODB=$work/bad.odb FLOORPLAN_CHECK_SYNTH=$results/1_synth.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $work/check.log 2>&1
status=$?
grep -E '^(FAIL|PASS)' $work/check.log

missed=0
if [ $status -eq 0 ]; then
  echo "FAIL: check_floorplan.tcl passed the broken copy"
  missed=1
fi
if ! grep -q '^FAIL  pins: hreq_valid .* on the south edge' $work/check.log; then
  echo "FAIL: the pin on the wrong edge was not reported"
  missed=1
fi
if ! grep -q '^FAIL  macros: .* is R180, not R0 or MY' $work/check.log; then
  echo "FAIL: the macro in R180 was not reported"
  missed=1
fi
if [ $missed -ne 0 ]; then
  exit 1
fi
echo "PASS: check_floorplan.tcl exits $status on the broken copy and reports both edits"
