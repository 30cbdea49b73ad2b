#!/usr/bin/env bash
# Scan shift simulation through every chain of a gate-level netlist, in Icarus
# Usage: tests/scan/run.sh NETLIST.v SCAN_CHAINS.tsv
set -euo pipefail

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/scan/run.sh NETLIST.v SCAN_CHAINS.tsv"
netlist=$(realpath -m "$1")
table=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
out=$(realpath -m "${SCAN_OUT:-build/scan}")

# Tools, cell models and sources
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
libraries=()
models=$(tests/cell_models.sh "$out/cells") || fail "no cell models"
for model in $models; do
    libraries+=(-l "$model")
done
[ -f design.json ] || fail "design.json is missing"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(f"macros/{m}.v" for m in json.load(open("design.json"))["macros"]))')
bench=tests/scan/shift_tb.sv
for file in "$netlist" "$table" "$bench" "${macros[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Table checks and patterns
python3 tests/scan/chains.py prepare "$netlist" "$table" "$out/patterns.mem"
cycles=$(wc -l < "$out/patterns.mem")

# Compile
if ! iverilog -g2012 -s shift_tb -o "$out/shift_tb.vvp" "$bench" "$netlist" "${macros[@]}" \
        "${libraries[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects\|sorry: ifnone" "$out/compile.log" | tail -n 20
    fail "iverilog could not compile the bench, see $out/compile.log"
fi

# Icarus 12 leaves the delayed signals of the cells' timing checks undriven, and the
# flip-flops and clock gates then never change. Such a run would only show the simulator's fault.
if grep -q "delayed signal .* will not be driven" "$out/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) does not drive the cell models' delayed signals"
fi

# Shift
rm -f "$out/observed.txt"
if ! vvp -n "$out/shift_tb.vvp" "+patterns=$out/patterns.mem" "+observed=$out/observed.txt" \
        "+cycles=$cycles" > "$out/shift.log" 2>&1 || ! grep -q "^SCAN SHIFT DONE" "$out/shift.log"; then
    tail -n 5 "$out/shift.log"
    fail "the shift simulation did not finish, see $out/shift.log"
fi

# Compare
if python3 tests/scan/chains.py check "$table" "$out/observed.txt" | tee "$out/result.txt"; then
    echo "SCAN PASS: $(grep -c PASS "$out/result.txt") chains"
else
    fail "see $out/result.txt"
fi
