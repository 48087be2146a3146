#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, sign-off subsets and the partition's placement
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
rm -rf "$OUT"
mkdir -p "$OUT/logs" "$OUT/steps"

# Cores by lane
# The three lanes run side by side and their shares add up to the machine's
# 15 cores. The top's mutants take longest, so its sign-off gets the largest
# share, and the flow lane's steps run one after another on theirs.
TOP_SIGNOFF_CORES=${TOP_SIGNOFF_CORES:-8}
PARTITION_SIGNOFF_CORES=${PARTITION_SIGNOFF_CORES:-3}
THREADS=${THREADS:-4}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Every step runs whatever came before it in its lane, and is logged and timed.
# A later step that needs an earlier one's output fails with it. Its result
# stands as failed from its start, so a step that never ends is counted too.
start=$(date +%s)

step() {
    local name=$1
    shift
    local log=$OUT/logs/$name.log
    local result=$OUT/steps/$name
    local begin
    begin=$(date +%s)
    printf '%-6s %4s s  %6d s  %s\n' FAIL - $((begin - start)) "$name" > "$result"
    echo "==== $name: $*"
    "$@" 2>&1 | tee "$log" | sed -u "s/^/$name | /"
    local status=${PIPESTATUS[0]}
    local seconds=$(($(date +%s) - begin))
    if [ "$status" -eq 0 ]; then
        printf '%-6s %4s s  %6d s  %s\n' pass "$seconds" $((begin - start)) "$name" > "$result"
        echo "==== $name: pass in $seconds s"
    else
        printf '%-6s %4s s  %6d s  %s\n' FAIL "$seconds" $((begin - start)) "$name" > "$result"
        echo "==== $name: FAIL (exit $status) in $seconds s, log $log"
    fi
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants at each level
signoff_subset() {
    local level=$1
    local cores=$2
    step "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        -j "$cores" --out "$OUT/$level"
}

# Partition through detailed placement, its floorplan check, the proof that
# its placed netlist equals the RTL and its constraints on the placed DEF. The
# scan chains are stitched after the first global placement, and cells leave
# the macros' halos only in the detailed placement, so the checks read that
# stage.
partition_flow() {
    local stage=place_detail
    step place_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" ldpc_dec-$stage
    step check_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" CHECK_STAGE=$stage ldpc_dec-check
    step equiv_ldpc_dec make THREADS="$THREADS" BUILD="$BUILD" EQUIV_STAGE=$stage ldpc_dec-equiv
    step early_ldpc_dec signoff run signoff/ldpc_dec.toml --early "$BUILD/ldpc_dec/$stage.def" \
        -j "$THREADS" --out "$OUT/ldpc_dec.early"
}

# The top's constraints on its synthesized netlist
top_flow() {
    step synth_madras_rx make THREADS="$THREADS" BUILD="$BUILD" madras_rx-synth
    step early_madras_rx signoff run signoff/madras_rx.toml --early "$BUILD/madras_rx/synth/madras_rx.v" \
        -j "$THREADS" --out "$OUT/madras_rx.early"
}

# Four-state reset at both levels, on the simulator's four threads
simulations() {
    step reset_x make BUILD="$BUILD" reset-x
    step mutant_proofs make BUILD="$BUILD" mutant-proofs
}

# Memory BIST against faults in the macros' models, one thread a run
bist_faults() {
    step bist_faults make BUILD="$BUILD" BIST_FAULTS_JOBS="$THREADS" bist-faults
}

# The flow's lane takes about half as long as the top's mutants, so its parts
# share one set of cores in turn
flow_lane() {
    partition_flow
    top_flow
    simulations
    bist_faults
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

lanes=()
signoff_subset madras_rx "$TOP_SIGNOFF_CORES" &
lanes+=($!)
signoff_subset ldpc_dec "$PARTITION_SIGNOFF_CORES" &
lanes+=($!)
flow_lane &
lanes+=($!)

# A lane that died has left its running step marked as failed, and fails the
# run even where it died between two steps
lost=0
for lane in "${lanes[@]}"; do
    wait "$lane" || lost=$((lost + 1))
done

echo "==== steps, in the order they started"
printf '%-6s %6s  %8s  %s\n' result time start step | tee "$OUT/steps.txt"
sort -s -n -k4,4 "$OUT"/steps/* | tee -a "$OUT/steps.txt"
echo "CI steps took $(($(date +%s) - start)) s"
passed=$(cat "$OUT"/steps/* | grep -c '^pass ')
failed=$(cat "$OUT"/steps/* | grep -c '^FAIL ')
if [ "$lost" -gt 0 ]; then
    echo "lanes that ended early: $lost"
    [ "$failed" -gt 0 ] || failed=$lost
fi
echo "$passed passed, $failed failed" | tee "$OUT/summary.txt"
[ "$failed" -eq 0 ]
