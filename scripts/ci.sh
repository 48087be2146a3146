#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, sign-off subsets and the partition's placement
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
THREADS=${THREADS:-4}
mkdir -p "$OUT"

# Tools
missing=0
for command in signoff make python3 verilator gatesyn laypnr openroad eqcheck; do
    if ! command -v "$command" > /dev/null; then
        echo "CI FAIL: $command is not installed"
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "CI FAIL: PDK_ROOT does not hold the ihp-sg13g2 kit"
    exit 1
fi

step() {
    echo "==== $1"
}

# Lock, design and bench at both levels
for level in ldpc_dec madras_rx; do
    step "sign-off lock, design and bench of $level"
    signoff run "signoff/$level.toml" --only lock,design,bench -j "$THREADS" --out "$OUT/$level"
done

# Partition through global placement, its floorplan and scan targets, and
# the equivalence of its placed netlist with the RTL
step "partition through global placement"
make THREADS="$THREADS" ldpc_dec-place_global

step "floorplan check of the placed partition"
make THREADS="$THREADS" CHECK_STAGE=place_global ldpc_dec-check

step "equivalence of the placed partition with its RTL"
make THREADS="$THREADS" ldpc_dec-equiv

# Constraints at both levels: the partition on its placed DEF, the top on its
# synthesized netlist
step "early sign-off of ldpc_dec on its placement"
signoff run signoff/ldpc_dec.toml --early "$BUILD/ldpc_dec/place_global.def" -j "$THREADS" --out "$OUT/ldpc_dec.early"

step "synthesis of madras_rx"
make THREADS="$THREADS" madras_rx-synth

step "early sign-off of madras_rx on its netlist"
signoff run signoff/madras_rx.toml --early "$BUILD/madras_rx/synth/madras_rx.v" -j "$THREADS" --out "$OUT/madras_rx.early"

echo "CI PASS"
