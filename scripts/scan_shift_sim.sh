#!/usr/bin/env bash
# Scan shift simulation of a database in Verilator: scripts/scan_shift_sim.sh [--out DIR] [--seed N] [ODB]
set -uo pipefail
cd "$(dirname "$0")/.."

odb=build/orfs/results/asap7/lookup_engine/base/3_place.odb
out=
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --out)
      out=$2
      shift 2
      ;;
    --seed)
      seed=$2
      shift 2
      ;;
    -*)
      echo "usage: scripts/scan_shift_sim.sh [--out DIR] [--seed N] [ODB]"
      exit 2
      ;;
    *)
      odb=$1
      shift
      ;;
  esac
done
out=${out:-build/scan_shift/$(basename "$odb" .odb)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in openroad verilator python3 timeout make; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -r "$odb" ]; then
  echo "FAIL: $odb is missing"
  exit 1
fi

mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{netlist.v,cells.sv,chains.svh,chains.txt,write.log,trace.log,build.log,run.log}
start=$SECONDS

# Netlist
SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v timeout 600 \
  openroad -no_init -no_splash -exit -threads 2 tests/scan/write_netlist.tcl > "$out/write.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/netlist.v" ]; then
  [ $status -eq 124 ] && echo "FAIL: openroad timed out"
  echo "FAIL: openroad could not write the netlist of $odb (exit $status, see $out/write.log)"
  exit 1
fi

# Chains and cell models
timeout 300 python3 scripts/scan_chains.py "$out/netlist.v" "$out" --macro-models models/*.sv > "$out/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep '^FAIL' "$out/trace.log" || tail -n 5 "$out/trace.log"
  [ $status -eq 124 ] && echo "FAIL: the chain trace timed out"
  echo "FAIL: the chains of $odb could not be traced (see $out/trace.log)"
  exit 1
fi
traced=$SECONDS

# Build. gcc runs at -O0 to keep the build short, since the shift itself
# takes about a second.
timeout 1200 verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -j 2 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tests/scan/scan_shift_tb.sv "$out/cells.sv" models/*.sv "$out/netlist.v" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/Vscan_shift_tb" ]; then
  grep -m 5 '%Error' "$out/build.log"
  [ $status -eq 124 ] && echo "FAIL: the Verilator build timed out"
  echo "FAIL: Verilator could not build the netlist (exit $status, see $out/build.log)"
  exit 1
fi
built=$SECONDS

# Shift
timeout 600 "$out/obj/Vscan_shift_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep -E '^(chain |  *[0-9]+  )' "$out/run.log"
echo "netlist and trace $((traced - start)) s, build $((built - traced)) s, shift $((SECONDS - built)) s"
if [ $status -eq 124 ]; then
  echo "FAIL: the simulation timed out (see $out/run.log)"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL: the simulation exited with $status (see $out/run.log)"
  exit 1
fi
verdict=$(grep -E '^(PASS|FAIL):' "$out/run.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "FAIL: the simulation ended without a verdict (see $out/run.log)"
  exit 1
fi
echo "$verdict"
[[ $verdict == PASS:* ]]
