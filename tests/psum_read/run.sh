#!/usr/bin/env bash
# Bench runs on the RTL with the partial-sum read check that the bench binds into each register-file macro
# Usage: [DESIGN_JSON=FILE] tests/psum_read/run.sh [RTL_DIR]
set -euo pipefail

fail() {
    echo "PSUM READ FAIL: $*"
    exit 1
}

[ $# -le 1 ] || fail "usage: tests/psum_read/run.sh [RTL_DIR]"
rtl_dir=""
if [ $# -eq 1 ]; then
    rtl_dir=$(realpath -m "$1")
    [ -d "$rtl_dir" ] || fail "$1 is not a folder"
fi
cd "$(dirname "$0")/../.."

# Tools
for tool in verilator python3 timeout make; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Sources and runs
export DESIGN_JSON="${DESIGN_JSON:-design.json}"
[ -f "$DESIGN_JSON" ] || fail "$DESIGN_JSON is missing"
mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["DESIGN_JSON"]))["files"]))')
mapfile -t macros < <(python3 -c 'import json, os; print("\n".join(f"macros/{m}.v" for m in json.load(open(os.environ["DESIGN_JSON"]))["macros"]))')
mapfile -t bench < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["plusargs"]))')
top=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["top"])')
timescale=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["timescale"])')
period=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["clocks"][0]["period_ns"])')
seconds=$(python3 -c 'import json, os; print(json.load(open(os.environ["DESIGN_JSON"]))["bench"]["seconds"])')
[ ${#sources[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "design.json lists no files or no runs"
if [ -n "$rtl_dir" ]; then
    for index in "${!sources[@]}"; do
        sources[index]="$rtl_dir/$(basename "${sources[index]}")"
    done
fi
for file in "${sources[@]}" "${macros[@]}" "${bench[@]}" tests/psum_read/cells.sv tests/psum_read/psum_read_check.sv; do
    [ -f "$file" ] || fail "$file is missing"
done

# Build
out=$(realpath -m "${PSUM_READ_OUT:-build/psum_read}")
rm -rf "$out/obj"
mkdir -p "$out"
if ! timeout 1800 verilator --binary --timing -j 4 --timescale "$timescale" \
        --top-module "$top" --Mdir "$out/obj" -o bench --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style \
        tests/psum_read/cells.sv "${macros[@]}" "${sources[@]}" "${bench[@]}" tests/psum_read/psum_read_check.sv > "$out/build.log" 2>&1; then
    grep "%Error" "$out/build.log" | head -n 20 || tail -n 20 "$out/build.log"
    fail "the Verilator build failed or timed out, see $out/build.log"
fi

# Runs
# The bench reads tests/cases/ from the working directory, so every run starts at the root.
# Each run is held to the time that design.json gives for all of them together.
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/run.$name.log"
    start=$(date +%s)
    result=0
    # shellcheck disable=SC2086
    timeout "$seconds" "$out/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || result=$?
    seconds_taken=$(( $(date +%s) - start ))
    if [ $result -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "PSUM READ PASS $name in $seconds_taken s"
    else
        grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log" || tail -n 5 "$log"
        [ $result -ne 124 ] || echo "timed out after $seconds s"
        echo "PSUM READ FAIL $name in $seconds_taken s, see $log"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    fail "not every run passed"
fi
echo "PSUM READ PASS: ${#runs[@]} runs"
