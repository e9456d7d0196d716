#!/usr/bin/env bash
# Runs sim_reset_x.sh with cpl_valid forced unknown, and passes only if the check fails on it.
# Arguments go to sim_reset_x.sh, for example --design FILE for a netlist.
set -uo pipefail
cd "$(dirname "$0")/../../.."

scripts/sim_reset_x.sh "$@" --add tests/cases/reset_x_forced/force_x.sv > build/reset_x_forced.log 2>&1
status=$?
cat build/reset_x_forced.log

if [ $status -eq 0 ]; then
  echo "FAIL: sim_reset_x.sh passed with cpl_valid forced unknown"
  exit 1
fi
if ! grep -q '^FAIL: cpl_valid is x at .* in phase core reset alone$' build/reset_x_forced.log; then
  echo "FAIL: sim_reset_x.sh did not report the forced cpl_valid"
  exit 1
fi
if grep '^FAIL: .* unknown in ' build/reset_x_forced.log | grep -v -q '^FAIL: cpl_valid '; then
  echo "FAIL: sim_reset_x.sh reported outputs other than the forced one"
  exit 1
fi
echo "PASS: sim_reset_x.sh exits $status and reports the forced cpl_valid alone"
