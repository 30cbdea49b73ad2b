#!/usr/bin/env bash
# Copies of the kit's cell models for every threshold voltage, listed on stdout
# Usage: tests/cell_models.sh OUT_DIR
set -euo pipefail

fail() {
    echo "cell models: $*" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: tests/cell_models.sh OUT_DIR"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -f "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no ASAP7 cell models in $cell_dir"
mkdir -p "$1"

# The kit has models of the RVT cells only, and the LVT and SLVT cells behave the same, so
# each gets a renamed copy. The flip-flop and latch outputs get 10 ps of delay, because with
# zero-delay cells the order in which flip-flops on clock leaves of different depth update
# is left to the simulator, and a bit could pass two stages in one cycle.
for file in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
    for flavour in R L SL; do
        model="$1/$(basename "$file" .v)_$flavour.v"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e "s/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/" \
            -e "s/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/" "$file" > "$model"
        echo "$model"
    done
done
grep -q "buf #0.01 (QN, int_fwire_IQN)" "$1"/*_SEQ_*_R.v || fail "the flip-flop models have changed, no output delay was added"
