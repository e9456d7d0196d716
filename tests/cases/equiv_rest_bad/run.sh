#!/usr/bin/env bash
# scripts/check_equiv_rest.sh on a miter whose output is not constant 0: it must fail
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
cp tests/cases/equiv_rest_bad/points.txt "$folder/"
yosys-abc -c "read tests/cases/equiv_rest_bad/miter.blif; strash; write_aiger $folder/abc.rest.aig" > /dev/null \
  || { echo "FAIL  equiv-rest-bad: ABC could not write the miter"; exit 1; }

if scripts/check_equiv_rest.sh "$folder"; then
  echo "FAIL  equiv-rest-bad: the check passed a miter that is not constant 0"
  exit 1
fi
echo "PASS  equiv-rest-bad: the check failed on a miter that is not constant 0, as it must"
