#!/usr/bin/env bash
# Four-state reset simulation in Icarus, on the RTL of design.json or on the given sources (a netlist)
# Usage: tests/fourstate/run.sh [--control-only] [--lib CELL_MODELS.v]... [SOURCE.v]...
set -euo pipefail

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

# Arguments, taken relative to the caller's directory
libraries=()
sources=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --control-only)
            plusargs+=(+control_only)
            shift
            ;;
        --lib)
            [ $# -ge 2 ] || fail "--lib needs a file"
            libraries+=("$(realpath -m "$2")")
            shift 2
            ;;
        *)
            sources+=("$(realpath -m "$1")")
            shift
            ;;
    esac
done

cd "$(dirname "$0")/../.."

# Tools and cell models
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
out=build/fourstate
models=$(tests/cell_models.sh "$out/cells") || fail "no cell models"

# Sources
libraries=($models "${libraries[@]}")
if [ ${#sources[@]} -eq 0 ]; then
    [ -f design.json ] || fail "design.json is missing"
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    [ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
fi
mapfile -t macros < <(python3 -c 'import json; print("\n".join(f"macros/{m}.v" for m in json.load(open("design.json"))["macros"]))')
bench=tests/fourstate/reset_tb.sv

for file in "${sources[@]}" "${macros[@]}" "${libraries[@]}" "$bench"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Compile
# Cell models are libraries, so only the cells in use are elaborated.
library_options=()
for file in "${libraries[@]}"; do
    library_options+=(-l "$file")
done
if ! iverilog -g2012 -s reset_tb -o "$out/reset_tb.vvp" "$bench" "${sources[@]}" "${macros[@]}" \
        "${library_options[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects\|sorry: ifnone" "$out/compile.log" | tail -n 20
    fail "iverilog could not compile the bench, see $out/compile.log"
fi

# Icarus 12 leaves the delayed signals of the cells' timing checks undriven, and the clock gate
# model then gives an unknown gated clock. Such a run would only show the simulator's fault.
if grep -q "delayed signal .* will not be driven" "$out/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) does not drive the cell models' delayed signals"
fi

# Simulate at the minimum reset and at a longer one
status=0
for cycles in 1 4; do
    log="$out/reset_$cycles.log"
    if vvp -n "$out/reset_tb.vvp" "+reset_cycles=$cycles" "${plusargs[@]}" > "$log" 2>&1 \
            && grep -q "^FOURSTATE PASS" "$log"; then
        grep "^FOURSTATE PASS" "$log"
    else
        grep "^FOURSTATE FAIL" "$log" || tail -n 5 "$log"
        echo "FOURSTATE FAIL reset_cycles=$cycles, see $log"
        status=1
    fi
done
exit $status
