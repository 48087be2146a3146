#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck proof of a checkpoint's netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

# Settings
for name in EQUIV_TOP EQUIV_FILES EQUIV_LIBS EQUIV_ODB EQUIV_STAGES EQUIV_DIR EQUIV_CLOCKS EQUIV_RESET; do
    if [ -z "${!name:-}" ]; then
        echo "EQUIV FAIL: $name is not set"
        exit 1
    fi
done
EQUIV_INCLUDES=${EQUIV_INCLUDES:-}
EQUIV_CONSTANTS=${EQUIV_CONSTANTS:-}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_RESET_CYCLES=${EQUIV_RESET_CYCLES:-2}
EQUIV_WALL_S=${EQUIV_WALL_S:-1200}
THREADS=${THREADS:-4}
SYNTH_BIN=${SYNTH_BIN:-gatesyn}
PNR_BIN=${PNR_BIN:-laypnr}
EQUIV_BIN=${EQUIV_BIN:-eqcheck}

for file in "$EQUIV_ODB" $EQUIV_FILES $EQUIV_LIBS; do
    if [ ! -s "$file" ]; then
        echo "EQUIV FAIL: $file is missing"
        exit 1
    fi
done
if [ ! -s "$EQUIV_STAGES/hints.lec" ]; then
    echo "EQUIV FAIL: $EQUIV_STAGES holds no synthesis stages; synthesize again"
    exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the removed ports
ref_args=(--top "$EQUIV_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in $EQUIV_LIBS; do
    ref_args+=(--lib "$lib")
done
for port in $EQUIV_REMOVE_PORTS; do
    ref_args+=(--remove-port "$port")
done
for dir in $EQUIV_INCLUDES; do
    ref_args+=(-I "$dir")
done
if ! "$SYNTH_BIN" ref "${ref_args[@]}" $EQUIV_FILES > "$work/ref.log" 2>&1; then
    grep -E 'Error|ERROR' "$work/ref.log" | head -20 || true
    echo "EQUIV FAIL: the reference of $EQUIV_TOP was not written ($work/ref.log)"
    exit 1
fi

# Netlist of the checkpoint
if ! EQUIV_ODB=$EQUIV_ODB EQUIV_NETLIST=$work/in/net.v EQUIV_REMOVE_PORTS=$EQUIV_REMOVE_PORTS \
        "$PNR_BIN" -no_init -no_splash -threads "$THREADS" -exit "$(dirname "$0")/equiv_netlist.tcl" \
        > "$work/netlist.log" 2>&1 || [ ! -s "$work/in/net.v" ]; then
    tail -20 "$work/netlist.log"
    echo "EQUIV FAIL: no netlist was written from $EQUIV_ODB ($work/netlist.log)"
    exit 1
fi
grep '^EQUIV' "$work/netlist.log" || true

# Stages of the synthesis run
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Job file
yaml_list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
yaml_map() {
    local items=()
    for pair in "$@"; do
        items+=("${pair%%=*}: ${pair#*=}")
    done
    local sep=", "
    local text
    text=$(printf "%s$sep" "${items[@]}")
    echo "{${text%$sep}}"
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(yaml_list $EQUIV_LIBS)"
    echo "mode: replace"
    echo "coarse_cells: true"
    echo "clock: $(yaml_list $EQUIV_CLOCKS)"
    echo "reset: $(yaml_map $EQUIV_RESET)"
    echo "reset_cycles: $EQUIV_RESET_CYCLES"
    if [ -n "$EQUIV_CONSTANTS" ]; then
        echo "constants: $(yaml_map $EQUIV_CONSTANTS)"
    fi

    # Reads past the end of an array leave the RTL's value open (x), and
    # synthesis may pick any value there
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi

    # The kit has no flip-flop with a set, so a register that resets to 1
    # holds its complement and has no partner of its own under the rule on
    # clock and reset pulses
    echo "control_rule: off"

    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Proof
status=0
(cd "$work" && "$EQUIV_BIN" --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -ao 'Verdict: .*' "$work/run.log" | tail -1 || true)
echo "EQUIV $EQUIV_TOP: ${verdict:-no verdict, exit $status} ($work/run.log)"
if [ "$status" -ne 0 ]; then
    grep -a 'diagnosis:' "$work/run.log" | head -10 || true
    echo "EQUIV FAIL: $(basename "$EQUIV_ODB") of $EQUIV_TOP is not proved equal to its RTL (exit $status)"
    exit 1
fi
echo "EQUIV PASS: $(basename "$EQUIV_ODB") of $EQUIV_TOP equals its RTL"
