#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
PYTHON=${PYTHON:-python3}
SIM_TIMEOUT=${SIM_TIMEOUT:-3600}

fail() {
    echo "workload activity: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: workload_activity.sh NETLIST PERIOD_NS OUT_DIR"
netlist=$1 period=$2 out=$3
[ -s "$netlist" ] || fail "missing netlist $netlist"
case "$period" in
    6.430 | 7.142) ;;
    *) fail "period $period ns is neither grade's (6.430 or 7.142)" ;;
esac
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")

# MODELS
# The kit's cell models, and the memory models with FUNCTIONAL set and no
# specify blocks, as in the project's other gate-level runs
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for macro in $(sed -n 's/^MACROS *= *//p' "$ROOT/flow/macros.mk"); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
    [ -s "$model" ] || fail "missing model $model"
done
echo '`define FUNCTIONAL' > "$out/defines.v"
printf '%s\n' "$out/defines.v" "${models[@]}" "$(realpath "$netlist")" "$ROOT/tb/marietta_hpp_tb.sv" > "$out/files.f"

# WORKLOAD RUN
# The bench reads its cases relative to the folder that it runs in, so it is
# given the committed cases by their full path.
start=$(date +%s)
status=0
(cd "$out" && timeout "$SIM_TIMEOUT" bash "$ROOT/tools/activity_sim.sh" files.f marietta_hpp_tb marietta_hpp_tb.dut \
    activity.saif +test=workload +period_ns="$period" +cases="$ROOT/tests/cases") > "$out/simulation.log" 2>&1 || status=$?
[ "$status" -eq 124 ] && fail "the run took over $SIM_TIMEOUT s, see $out/simulation.log"
[ "$status" -eq 0 ] || fail "the run stopped with exit $status, see $out/simulation.log"
grep -qx 'BENCH PASS' "$out/simulation.log" || fail "the bench did not pass, see $out/simulation.log"
grep '^INFO workload' "$out/simulation.log"
echo "workload activity: run of $(( $(date +%s) - start )) s"

# PIN TABLE
"$PYTHON" -B "$ROOT/flow/power/pin_activity.py" --saif "$out/activity.saif" --netlist "$netlist" \
    --scope marietta_hpp_tb/dut --out "$out/activity.tsv" || fail "no pin table"
