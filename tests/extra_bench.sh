#!/bin/bash
# Builds the extra testbench in Verilator and runs its cases, each of which must end with BENCH PASS.
# With --fault PATCH the sources are a patched copy, and the fault counts as caught when a run fails.
# --rtl DIR takes the RTL from another folder (an older release), and --measure adds the bench's
# latency probe, which reads internal signals of the current RTL and prints figures only.
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--work DIR] [--fault PATCH] [--rtl DIR] [--measure] [--jobs N] [RUN ...]" >&2
    exit 2
}

WORK=build/extra_bench
FAULT=
SOURCE_RTL=rtl
DEFINES=()
JOBS=${JOBS:-4}
RUNS=()
while [ $# -gt 0 ]; do
    case $1 in
        --work) WORK=$2; shift 2 ;;
        --fault) FAULT=$2; shift 2 ;;
        --rtl) SOURCE_RTL=$2; shift 2 ;;
        --measure) DEFINES+=(-DMEASURE_LATENCY); shift ;;
        --jobs) JOBS=$2; shift 2 ;;
        -*) usage ;;
        *) RUNS+=("$1"); shift ;;
    esac
done

CASES=tests/extra_cases
TB=(tb/clock_gate_model.sv tb/marietta_hpp_extra_tb.sv)
if [ ${#RUNS[@]} -eq 0 ]; then
    for folder in "$CASES"/*/; do
        [ -d "$folder" ] && RUNS+=("$(basename "$folder")")
    done
fi
[ ${#RUNS[@]} -gt 0 ] || { echo "no cases in $CASES"; exit 1; }
for run in "${RUNS[@]}"; do
    for file in line.txt cfg.txt out.txt pointers.mem; do
        [ -s "$CASES/$run/$file" ] || { echo "missing case file $CASES/$run/$file"; exit 1; }
    done
done

# SOURCES
ls "$SOURCE_RTL"/*.sv > /dev/null 2>&1 || { echo "no RTL in $SOURCE_RTL"; exit 1; }
SOURCE_RTL=$(realpath "$SOURCE_RTL")
rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(realpath "$WORK")
if [ -n "$FAULT" ]; then
    [ -s "$FAULT" ] || { echo "missing fault patch $FAULT"; exit 1; }
    cp -r "$SOURCE_RTL" "$WORK/rtl"
    patch -s -p1 -d "$WORK" < "$FAULT" || { echo "$FAULT does not apply"; exit 1; }
    RTL_DIR=$WORK/rtl
    echo "fault: $(head -n 1 "$FAULT")"
else
    RTL_DIR=$SOURCE_RTL
fi
[ "$SOURCE_RTL" = "$(realpath rtl)" ] || echo "rtl: $SOURCE_RTL"
RTL=$(ls "$RTL_DIR"/*.sv)

# The memory wrappers instantiate the kit's macros, whose models need FUNCTIONAL.
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    MODELS+=("$SRAM_MODELS/$macro.v")
done
MODELS+=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${MODELS[@]}"; do
    [ -s "$model" ] || { echo "missing memory model $model"; exit 1; }
done

# BUILD
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL "${DEFINES[@]}" --x-initial unique --x-assign unique \
        --top-module marietta_hpp_extra_tb --Mdir "$WORK/obj" -o extra_bench -j "$JOBS" \
        "${MODELS[@]}" $RTL "${TB[@]}" > "$WORK/build.log" 2>&1; then
    tail -n 20 "$WORK/build.log"
    echo "build failed, log in $WORK/build.log"
    exit 1
fi
echo "built in $((SECONDS - start)) s"

# RUNS
passed=0
failed=0
failures=()
for run in "${RUNS[@]}"; do
    log=$WORK/$run.log
    start=$SECONDS
    "$WORK/obj/extra_bench" +verilator+seed+1 +verilator+quiet +test="$run" +cases="$CASES/" > "$log" 2>&1
    status=$?
    last=$(grep -v -e '^[[:space:]]*$' -e '^- ' -e '^PROBE ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "PASS $run ($((SECONDS - start)) s)"
        grep '^PROBE ' "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$run")
        echo "FAIL $run ($((SECONDS - start)) s, exit $status), from $log:"
        grep -m 3 '^MISMATCH\|BENCH FAIL' "$log" | sed 's/^/    /'
        [ -n "$FAULT" ] || tail -n 5 "$log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
if [ -n "$FAULT" ]; then
    if [ "$failed" -eq 0 ]; then
        echo "NOT CAUGHT $(basename "$FAULT" .patch)"
        exit 1
    fi
    echo "CAUGHT $(basename "$FAULT" .patch) by ${failures[*]}"
    exit 0
fi
[ "$failed" -eq 0 ]
