#!/usr/bin/env bash
# Usage: eco/source.sh [--frozen-intake] [FOLDER]   (default build/eco1/src)
set -euo pipefail
cd "$(dirname "$0")/.."

frozen_intake=0
if [ "${1:-}" = "--frozen-intake" ]; then
  frozen_intake=1
  shift
fi
out=${1:-build/eco1/src}
case "$out" in
  /*|..*) echo "eco/source.sh: $out must lie inside the repository" >&2; exit 1 ;;
esac

# Release 1.3 sources with the patches
rm -rf "$out"
mkdir -p "$out/tests/cases"
cp -r rtl tb design.json "$out/"
mkdir -p "$out/model"
cp model/lookup_model.py model/gen_cases.py "$out/model/"
for name in intake model tb design; do
  patch -d "$out" -p1 --quiet --no-backup-if-mismatch < "eco/$name.patch"
done

# The bench on release 1.3's intake, to show that the new runs catch it
if [ $frozen_intake -eq 1 ]; then
  cp rtl/intake.sv "$out/rtl/intake.sv"
fi

# Cases from the patched generator, next to the committed keys
python3 "$out/model/gen_cases.py" --out "$out/tests/cases"
cp -r tests/cases/fingerprint_zero "$out/tests/cases/"

# signoff reads every path of a design.json from the repository root, wherever the file lies, and runs
# the bench from there too, so the copy names its own files by their full path from the root.
python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{out}/{name}" for name in bench["files"]]
bench["data"] = [f"{out}/tests/cases"]
bench["defines"] = {"CASES": f'"{out}/tests/cases"'}
design["model"] = f"{out}/model/lookup_model.py"
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
EOF
echo "eco/source.sh: $out written"
