#!/usr/bin/env bash
# Usage: tb/run.sh build | all | RUN [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Runs as design.json lists them, else the bench's own list
mapfile -t runs < <(python3 -c '
import json
bench = json.load(open("design.json"))["bench"] or {}
for entry in bench.get("plusargs", []):
    print(entry.replace("+test=", "", 1))
')
if [ ${#runs[@]} -eq 0 ]; then
  runs=(basic retries retry_zero errors mixed backpressure ring core_reset ring_reset workload fairness record_queue)
fi

# signoff takes kit cells from Liberty; for a plain build the clock gate gets this stand-in
write_cells() {
  cat > "$out/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS
}

build() {
  local packages
  packages=$(ls rtl/*_pkg.sv 2>/dev/null || true)
  mkdir -p "$out"
  write_cells
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j 4 --top-module lookup_engine_tb -Mdir "$out/obj" -o bench \
    $packages $(ls rtl/*.sv | grep -v '_pkg\.sv$') models/*.sv "$out/cells.sv" tb/*.sv > "$out/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$out/build.log"; exit 1; }
}

run() {
  local name=$1
  shift
  "$out/obj/bench" +verilator+seed+1 "+test=$name" "$@" "+period_ns=$period_ns" > "$out/run.$name.log" 2>&1 || true
  local verdict
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$out/run.$name.log" | tail -n 1)
  if grep -q 'BENCH FAIL\|%Error' "$out/run.$name.log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL $name: $(grep -m 1 'BENCH FAIL\|%Error' "$out/run.$name.log" || echo "$verdict")"
    return 1
  fi
  echo "pass $name $(grep -h '^FIGURE' "$out/run.$name.log" || true)"
}

case "${1:-all}" in
  build)
    build
    ;;
  all)
    build
    failed=0
    start=$SECONDS
    for entry in "${runs[@]}"; do
      run $entry || failed=1
    done
    echo "runs took $((SECONDS - start)) s"
    exit $failed
    ;;
  *)
    [ -x "$out/obj/bench" ] || build
    run "$@"
    ;;
esac
