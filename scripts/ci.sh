#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, sign-off subsets and the partition's placement
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
THREADS=${THREADS:-4}
rm -rf "$OUT"
mkdir -p "$OUT/logs"

# Each step runs in order whatever came before it, and is logged and timed.
# A later step that needs an earlier one's output fails with it.
passed=0
failed=0
number=0
: > "$OUT/steps.txt"

step() {
    local name=$1
    shift
    number=$((number + 1))
    local log
    log=$OUT/logs/$(printf '%02d' "$number")_${name}.log
    echo "==== $number $name: $*"
    local start=$SECONDS
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-4s %6d s  %s\n' pass "$seconds" "$name" >> "$OUT/steps.txt"
        echo "==== $number $name: pass in $seconds s"
    else
        failed=$((failed + 1))
        printf '%-4s %6d s  %s\n' FAIL "$seconds" "$name" >> "$OUT/steps.txt"
        echo "==== $number $name: FAIL (exit $status) in $seconds s, log $log"
    fi
}

# Lock, design, bench, coverage and mutants at both levels
SIGNOFF_CORES=${SIGNOFF_CORES:-12}
for level in ldpc_dec madras_rx; do
    step "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        -j "$SIGNOFF_CORES" --out "$OUT/$level"
done

# No control output unknown after the chip reset, from a four-state start
step reset_x make BUILD="$BUILD" reset-x

# Partition through detailed placement, its floorplan check, and the proof
# that its placed netlist equals the RTL. The scan chains are stitched after
# the first global placement, and cells leave the macros' halos only in the
# detailed placement, so the check reads that stage.
STAGE=place_detail
step place_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" ldpc_dec-$STAGE
step check_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" CHECK_STAGE=$STAGE ldpc_dec-check
step equiv_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" EQUIV_STAGE=$STAGE ldpc_dec-equiv

# Constraints at both levels: the partition on its placed DEF, the top on its
# synthesized netlist
step early_ldpc_dec signoff run signoff/ldpc_dec.toml --early "$BUILD/ldpc_dec/$STAGE.def" \
    -j "$THREADS" --out "$OUT/ldpc_dec.early"
step synth_madras_rx make THREADS="$THREADS" BUILD="$BUILD" madras_rx-synth
step early_madras_rx signoff run signoff/madras_rx.toml --early "$BUILD/madras_rx/synth/madras_rx.v" \
    -j "$THREADS" --out "$OUT/madras_rx.early"

echo "==== steps"
cat "$OUT/steps.txt"
echo "$passed passed, $failed failed" | tee "$OUT/summary.txt"
[ "$failed" -eq 0 ]
