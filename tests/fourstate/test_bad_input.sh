#!/usr/bin/env bash
# The four-state reset simulation must reject RTL in which east_valid has no reset
set -euo pipefail
cd "$(dirname "$0")/../.."

bad=build/fourstate/bad
rm -rf "$bad"
mkdir -p "$bad"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cp "${sources[@]}" "$bad/"

# East valid without reset
grep -q "^ *east_valid <= 1'b0;" "$bad/east_port.sv" || { echo "FOURSTATE BAD INPUT FAIL: the edit no longer applies"; exit 1; }
sed -i "/^ *east_valid <= 1'b0;/d" "$bad/east_port.sv"

copies=()
for file in "${sources[@]}"; do
    copies+=("$bad/$(basename "$file")")
done
if tests/fourstate/run.sh "${copies[@]}" > "$bad/run.log" 2>&1; then
    echo "FOURSTATE BAD INPUT FAIL: RTL without the east_valid reset passed"
    exit 1
fi
if ! grep -q "east_valid is unknown" "$bad/run.log"; then
    tail -n 5 "$bad/run.log"
    echo "FOURSTATE BAD INPUT FAIL: the run failed for another reason"
    exit 1
fi
grep -m1 "east_valid is unknown" "$bad/run.log"
echo "FOURSTATE BAD INPUT PASS: RTL without the east_valid reset was rejected"
