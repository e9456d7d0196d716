#!/usr/bin/env bash
# Four-state reset check in Icarus: scripts/sim_reset_x.sh [--design FILE]... [--add FILE]...
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_x
design=()
extra=()

while [ $# -gt 0 ]; do
  case $1 in
    --design)
      design+=("$2")
      shift 2
      ;;
    --add)
      extra+=("$2")
      shift 2
      ;;
    *)
      echo "usage: scripts/sim_reset_x.sh [--design FILE]... [--add FILE]..."
      exit 2
      ;;
  esac
done

# The RTL, unless --design gives another list such as a netlist with its cell models
if [ ${#design[@]} -eq 0 ]; then
  design=(rtl/*_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') models/*.sv tests/reset_x/ICGx1_ASAP7_75t_L.v)
fi

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

for file in "${design[@]}" "${extra[@]}" tests/reset_x/reset_x_tb.sv; do
  if [ ! -r "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# Modules of --add files are extra tops
tops=(-s reset_x_tb)
for file in "${extra[@]}"; do
  for module in $(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$file"); do
    tops+=(-s "$module")
  done
done

mkdir -p $out

iverilog -g2012 -o $out/sim.vvp "${tops[@]}" tests/reset_x/reset_x_tb.sv "${design[@]}" "${extra[@]}" \
  > $out/build.log 2>&1
if [ $? -ne 0 ] || [ ! -s $out/sim.vvp ]; then
  echo "FAIL: iverilog could not build the design (see $out/build.log)"
  grep -m 5 -i -E 'error|sorry|assert' $out/build.log
  exit 1
fi

timeout 600 vvp -n $out/sim.vvp > $out/run.log 2>&1
status=$?
grep -E '^(phase|FAIL|PASS|hreq_ready|[0-9]+ core samples)' $out/run.log
if [ $status -eq 124 ]; then
  echo "FAIL: the simulation timed out (see $out/run.log)"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL: vvp exited with $status (see $out/run.log)"
  exit 1
fi
if [ "$(grep -E '^(PASS|FAIL)$' $out/run.log | tail -n 1)" != "PASS" ]; then
  echo "FAIL: an output was unknown after reset, or the run did not finish (see $out/run.log)"
  exit 1
fi
