#!/usr/bin/env bash
# Runs check_dont_use.tcl on a copy of the placed database with two barred cells and passes only if the check
# fails and names both.
set -uo pipefail
cd "$(dirname "$0")/../../.."

results=${RESULTS_DIR:-build/orfs/results/asap7/lookup_engine/base}
work=build/dont_use_bad
mkdir -p $work

if [ ! -r $results/3_place.odb ]; then
  echo "FAIL: $results/3_place.odb is missing; build the placed design first"
  exit 1
fi

GOOD_ODB=$results/3_place.odb BAD_ODB=$work/bad.odb \
  openroad -no_init -no_splash -exit tests/cases/dont_use_bad/break.tcl > $work/break.log 2>&1
if [ $? -ne 0 ] || [ ! -r $work/bad.odb ]; then
  echo "FAIL: could not write the broken copy (see $work/break.log)"
  exit 1
fi

# The list of the run-time platform, the kit's with our additions
platform=${PLATFORM_DIR:-build/platform/asap7}
if [ ! -r $platform/config.mk ]; then
  echo "FAIL: $platform/config.mk is missing; build the placed design first"
  exit 1
fi
list=$(FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PLATFORM_DIR=$platform make --no-print-directory -f - print <<'MAKE'
include $(PLATFORM_DIR)/config.mk
print:
	@echo $(DONT_USE_CELLS)
MAKE
)
DONT_USE_CELLS="$list" DONT_USE_CHECK_ODB=$work/bad.odb \
  openroad -no_init -no_splash -exit scripts/check_dont_use.tcl > $work/check.log 2>&1
status=$?
grep -E '^(FAIL|PASS)' $work/check.log

missed=0
if [ $status -eq 0 ]; then
  echo "FAIL: check_dont_use.tcl passed the broken copy"
  missed=1
fi
for cell in INVxp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L; do
  if ! grep -q "^FAIL  dont_use: *1 x $cell\$" $work/check.log; then
    echo "FAIL: $cell was not reported"
    missed=1
  fi
done
if [ $missed -ne 0 ]; then
  exit 1
fi
echo "PASS: check_dont_use.tcl exits $status on the broken copy and reports both cells"
