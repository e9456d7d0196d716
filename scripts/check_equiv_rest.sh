#!/usr/bin/env bash
# Equivalence points that sign-off left undecided, proved with BDDs: scripts/check_equiv_rest.sh EQUIV_FOLDER
#
# signoff's equiv gives each point a fixed SAT effort and writes what it could
# not decide to abc.rest.aig, a miter whose outputs are 0 where the two netlists
# agree. ABC's collapse builds a BDD of every output, which XOR trees (the
# CRC units) keep small. Every output must come out constant 0, and the miter
# must have exactly as many open outputs as points.txt lists undecided points.
set -uo pipefail

fail() {
  echo "FAIL  equiv rest: $*"
  exit 1
}

folder=${1:-}
[ -n "$folder" ] || fail "usage: scripts/check_equiv_rest.sh EQUIV_FOLDER"
points=$folder/points.txt
rest=$folder/abc.rest.aig
for tool in yosys-abc python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$points" ] || fail "$points is missing"
[ -r "$rest" ] || fail "$rest is missing"

others=$(grep -v '^undecided ' "$points" | grep -c . || true)
[ "$others" -eq 0 ] || fail "$points lists $others points that are not undecided: $(grep -v '^undecided ' "$points" | head -3 | tr '\n' ' ')"
undecided=$(grep -c '^undecided ' "$points" || true)
[ "$undecided" -gt 0 ] || fail "$points lists no undecided point"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
timeout 1800 yosys-abc -c "read $rest; strash; write_blif $work/open.blif; collapse; write_blif $work/collapsed.blif" \
  > "$work/abc.log" 2>&1 || fail "ABC did not finish: $(tail -3 "$work/abc.log" | tr '\n' ' ')"

python3 - "$work" "$undecided" "$folder" <<'CHECK'
import re
import sys

work, undecided, folder = sys.argv[1], int(sys.argv[2]), sys.argv[3]


def outputs(path):
    text = open(path).read().replace("\\\n", " ")
    names = re.search(r"^\.outputs(.*)$", text, re.M)
    if names is None:
        sys.exit(f"FAIL  equiv rest: {path} has no outputs")
    nodes = {}
    for head, body in re.findall(r"^\.names ([^\n]*)\n((?:[-01 ]+\n)*)", text, re.M):
        signals = head.split()
        nodes[signals[-1]] = (signals[:-1], body.split())
    return names.group(1).split(), nodes


names, nodes = outputs(f"{work}/open.blif")
open_outputs = [name for name in names if name not in nodes or nodes[name][0]]
if len(open_outputs) != undecided:
    sys.exit(f"FAIL  equiv rest: the miter has {len(open_outputs)} open outputs, points.txt {undecided} undecided points")

names, nodes = outputs(f"{work}/collapsed.blif")
bad = [name for name in names if name not in nodes or nodes[name][0] or nodes[name][1] not in ([], ["0"])]
if bad:
    sys.exit(f"FAIL  equiv rest: {len(bad)} of {len(names)} miter outputs are not constant 0 ({', '.join(bad[:5])})")
print(f"PASS  equiv rest: the {undecided} undecided points of {folder} are proved by BDD ({len(names)} miter outputs, all constant 0)")
CHECK
