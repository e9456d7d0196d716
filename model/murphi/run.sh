#!/bin/sh
# Build and check the Murphi models of the lookup protocol.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
mkdir -p "$out" || exit 1

if ! command -v rumur >/dev/null 2>&1; then
    apt-get install -y rumur >/dev/null 2>&1
fi
if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur is not installed and could not be installed"
    exit 1
fi

status=0
for model in messages pipeline; do
    log=$out/$model.log

    if ! rumur --threads 2 --pack-state off --deadlock-detection stuck \
            -o "$out/$model.c" "$here/$model.m" >"$out/$model.rumur.log" 2>&1; then
        echo "FAIL $model: rumur did not translate the model (see $out/$model.rumur.log)"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
        echo "FAIL $model: the checker did not compile"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout 300 "$out/$model" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$log" | tail -n 1 | awk '{print $1}')

    if [ $rc -eq 124 ]; then
        echo "FAIL $model: time-out after 300 s"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $model: violation after ${seconds} s (trace in $log)"
        grep -E 'Assertion failed|invariant|liveness property|deadlock|error' "$log" | head -n 3
        status=1
    else
        echo "PASS $model: ${states:-?} states in ${seconds} s"
    fi
done
exit $status
