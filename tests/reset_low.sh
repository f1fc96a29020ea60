#!/bin/bash
# Runs the locked testbench on a netlist from random starts, with the reset low from time zero.
# With --fault PATCH the RTL is patched and synthesized in a copy, and the fault counts as caught
# when a run fails.
set -u
cd "$(dirname "$0")/.."
ROOT=$PWD

usage() {
    echo "usage: $0 --netlist FILE [--work DIR] [--seeds N] [--jobs N] [--fault PATCH]" >&2
    exit 2
}

NETLIST=
WORK=build/reset_low
SEEDS=8
JOBS=${JOBS:-4}
FAULT=
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) NETLIST=$2; shift 2 ;;
        --work) WORK=$2; shift 2 ;;
        --seeds) SEEDS=$2; shift 2 ;;
        --jobs) JOBS=$2; shift 2 ;;
        --fault) FAULT=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$NETLIST" ] || [ -n "$FAULT" ] || usage
for tool in yosys verilator; do
    command -v "$tool" > /dev/null || { echo "$tool is not on PATH"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "PDK_ROOT has no ihp-sg13g2 kit"; exit 1; }

rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(realpath "$WORK")

# FAULTED NETLIST
# The copy is synthesized by the project's own make rule, into a build folder of its own.
if [ -n "$FAULT" ]; then
    [ -s "$FAULT" ] || { echo "missing fault patch $FAULT"; exit 1; }
    echo "fault: $(head -n 1 "$FAULT")"
    mkdir -p "$WORK/copy"
    git -C "$ROOT" ls-files -z | xargs -0 cp --parents -t "$WORK/copy"
    patch -s -p1 -d "$WORK/copy" < "$FAULT" || { echo "$FAULT does not apply"; exit 1; }
    if ! make -C "$WORK/copy" synth BUILD_DIR="$WORK/copy_build" NUM_CORES="$JOBS" > "$WORK/synth.log" 2>&1; then
        tail -n 20 "$WORK/synth.log"
        echo "synthesis of the patched copy failed, log in $WORK/synth.log"
        exit 1
    fi
    NETLIST=$WORK/copy_build/flow/results/ihp-sg13g2/marietta_hpp/base/1_2_yosys.v
fi
[ -s "$NETLIST" ] || { echo "missing netlist $NETLIST"; exit 1; }
NETLIST=$(realpath "$NETLIST")
echo "netlist: $NETLIST"

# CELL MODELS
# The kit's own flop models reset on the level of their reset pin as soon as it is known, so a register
# behind a closed clock gate resets with them even when its reset pin never falls. Models written from
# the Liberty functions are edge-triggered, as RTL is: such a register then resets only when its reset
# pin falls or its clock rises. The kit's clock gate cell has no function there and takes the bench's
# functional model.
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$LIBERTY" ] || { echo "missing Liberty $LIBERTY"; exit 1; }
if ! yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $WORK/cells.v" > "$WORK/cells.log" 2>&1; then
    cat "$WORK/cells.log"
    echo "the cell models could not be written"
    exit 1
fi
grep -q '^module sg13g2_dfrbp_1' "$WORK/cells.v" || { echo "no flop model in $WORK/cells.v"; exit 1; }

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
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module marietta_hpp_tb --Mdir "$WORK/obj" -o reset_low -j "$JOBS" \
        "${MODELS[@]}" "$WORK/cells.v" tb/clock_gate_model.sv "$NETLIST" tb/marietta_hpp_tb.sv \
        > "$WORK/build.log" 2>&1; then
    tail -n 20 "$WORK/build.log"
    echo "build failed, log in $WORK/build.log"
    exit 1
fi
echo "built in $((SECONDS - start)) s"

# RUNS
# Every register and memory starts at a value drawn from the seed. The bench holds sys_rst_n and
# line_rst_n low from time zero, so a reset pin that starts low never falls.
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TESTS=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$TESTS" ] || { echo "no bench runs in design.json"; exit 1; }
run_one() {
    local seed=$1 test=$2 log=$WORK/runs/$2.seed$1.log
    timeout 300 "$WORK/obj/reset_low" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet \
        +test="$test" +period_ns="$PERIOD" > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "PASS $test seed $seed"
    else
        echo "FAIL $test seed $seed (exit $status): $(grep -m 1 '^MISMATCH\|BENCH FAIL\|Error' "$log")"
    fi
}
export -f run_one
export WORK PERIOD
mkdir -p "$WORK/runs"
for seed in $(seq 1 "$SEEDS"); do
    for test in $TESTS; do
        echo "$seed $test"
    done
done | xargs -P "$JOBS" -n 2 bash -c 'run_one "$@"' _ | sort -k 2,2 -k 4,4n > "$WORK/results.txt"

total=$(wc -l < "$WORK/results.txt")
failed=$(grep -c '^FAIL' "$WORK/results.txt")
expected=$((SEEDS * $(echo $TESTS | wc -w)))
[ "$total" -eq "$expected" ] || { echo "$total of $expected runs gave a result"; exit 1; }
grep '^FAIL' "$WORK/results.txt" | head -n 12
echo "$((total - failed)) passed, $failed failed, $SEEDS seeds"
if [ -n "$FAULT" ]; then
    if [ "$failed" -eq 0 ]; then
        echo "NOT CAUGHT $(basename "$FAULT" .patch)"
        exit 1
    fi
    echo "CAUGHT $(basename "$FAULT" .patch)"
    exit 0
fi
[ "$failed" -eq 0 ]
