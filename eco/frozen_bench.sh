#!/usr/bin/env bash
# The patched bench on release 1.3's intake: the four new runs must fail there, the others pass
set -euo pipefail
cd "$(dirname "$0")/.."

source=build/eco1/frozen
config=build/eco1/lookup_engine_eco1.toml
out=build/signoff-eco1-fn-frozen
summary=build/eco1/frozen_rtl_bench.txt

eco/source.sh --frozen-intake "$source"

# Same configuration and name as the release 1.4 bench, on the other copy
sed "s#^design = .*#design = \"$source/design.json\"#" signoff/lookup_engine_eco1.toml > "$config"
command="signoff run $config --only bench -j 4 --out $out"
$command > build/eco1/frozen_rtl_bench.log 2>&1 || true

python3 - "$out" "$command" "$summary" <<'EOF'
import json
import re
import sys
from pathlib import Path

out, command, summary = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
new_runs = {"fingerprint_zero", "claimed_skip", "claimed_miss", "claimed_resume"}
report = json.loads((out / "report.json").read_text())
bench = report["checks"].get("bench")
if not bench or not any(item["name"].startswith("run/") for item in bench["items"]):
    sys.exit(f"{out}/report.json holds no bench runs")

lines = ["Patched bench and cases of release 1.4 on release 1.3's rtl/intake.sv", f"command: {command}",
         f"verdict: {report['verdict']}", ""]
wrong = []
for item in bench["items"]:
    if not item["name"].startswith("run/test="):
        continue
    name = item["name"][len("run/test="):]
    passed = item["status"] == "pass"
    expected = not passed if name in new_runs else passed
    lines.append(f"{name:18} {'pass' if passed else 'FAIL'}   ({'new run' if name in new_runs else 'release 1.3 run'}"
                 f"{', as expected' if expected else ', NOT AS EXPECTED'})")
    if not passed:
        log = (out / "bench" / f"run.test={name}.log").read_text(errors="replace").splitlines()
        first = next((number for number, line in enumerate(log) if "BENCH FAIL" in line), None)
        shown = log[first:first + 3] if first is not None else [item["text"]]
        lines += [f"    {line.rstrip()}" for line in shown if line is shown[0] or re.match(r"\s+(got|expected) ", line)]
    if not expected:
        wrong.append(name)

lines += ["", "every run as expected" if not wrong else f"not as expected: {', '.join(wrong)}"]
summary.write_text("\n".join(lines) + "\n")
print(summary.read_text(), end="")
sys.exit(1 if wrong else 0)
EOF
