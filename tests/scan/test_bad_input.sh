#!/usr/bin/env bash
# The scan shift check must fail on a netlist with two SI pins swapped between chains and on
# a chain table that misses one flip-flop
# Usage: tests/scan/test_bad_input.sh NETLIST.v SCAN_CHAINS.tsv
set -euo pipefail

fail() {
    echo "SCAN BAD INPUT FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/scan/test_bad_input.sh NETLIST.v SCAN_CHAINS.tsv"
netlist=$(realpath -m "$1")
table=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
for file in "$netlist" "$table"; do
    [ -f "$file" ] || fail "$file is missing"
done
bad=build/scan/bad
mkdir -p "$bad"

# SI of position 100 swapped between chains 2 and 5
# Both halves keep their lengths, so only the chain's own pattern can show the fault.
python3 - "$netlist" "$table" "$bad/swapped_si.v" <<'EOF'
import re
import sys

netlist, table, output = sys.argv[1:]
rows = [line.rstrip("\n").split("\t") for line in open(table)][1:]
first, second = (row[2] for row in rows if row[0] in ("2", "5") and row[1] == "100")
text = open(netlist).read()
spans = []
for instance in (first, second):
    start = re.search(rf"^\s*SDF\w+\s+\\?{re.escape(instance)}\s*\(", text, re.MULTILINE).end()
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    spans.append(pin.span(1))
(start_a, end_a), (start_b, end_b) = sorted(spans)
net_a, net_b = text[start_a:end_a], text[start_b:end_b]
open(output, "w").write(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])
print(f"swapped SI nets {net_a.strip()} and {net_b.strip()}")
EOF
if SCAN_OUT=$bad/swapped_si tests/scan/run.sh "$bad/swapped_si.v" "$table" > "$bad/swapped_si.log"; then
    fail "the check passed on the swapped SI pins"
fi
cat "$bad/swapped_si.log"
[ "$(grep -c "^chain [25] FAIL" "$bad/swapped_si.log")" -eq 2 ] || fail "chains 2 and 5 were not reported"
[ "$(grep -c "^chain [013467] PASS" "$bad/swapped_si.log")" -eq 6 ] || fail "the other chains did not pass"

# Chain 3 without its position 10
awk -F '\t' -v OFS='\t' '
    $1 == 3 && $2 == 10 { removed = 1; next }
    $1 == 3 && removed { $2 = $2 - 1 }
    { print }
' "$table" > "$bad/missing_flop.tsv"
if SCAN_OUT=$bad/missing_flop tests/scan/run.sh "$netlist" "$bad/missing_flop.tsv" > "$bad/missing_flop.log"; then
    fail "the check passed on the table without one flip-flop"
fi
cat "$bad/missing_flop.log"
grep -q "^SCAN FAIL: in no chain: 1 of" "$bad/missing_flop.log" || fail "the missing flip-flop was not reported"

echo "SCAN BAD INPUT PASS: both broken inputs were rejected"
