ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
CHECKS=$ROOT/checks
DESIGN=marietta_hpp
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1
TOOL_TIMEOUT=${TOOL_TIMEOUT:-1800}

fail() {
    echo "CHECK $CHECK FAIL: $*"
    exit 1
}

# FOLDERS
# The build folder may be a link, and is resolved once so that every tool sees the same path.
check_start() {
    CHECK=$1
    cd "$ROOT"
    BUILD=$(realpath -m "${2:-build}")
    # A functional ECO is the flow's variant eco, signed off under a name of its own
    VARIANT=${VARIANT:-base}
    RESULTS=$BUILD/flow/results/ihp-sg13g2/$DESIGN/$VARIANT
    SIGNOFF_OUT=$BUILD/signoff/${SIGNOFF_NAME:-$DESIGN}
    PLATFORM=$BUILD/platform
    KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
    WORK=$BUILD/checks/$CHECK
    [ "$VARIANT" = base ] || WORK=$BUILD/checks/$VARIANT/$CHECK
    [ -d "$BUILD" ] || fail "no build folder $BUILD"
    rm -rf "$WORK"
    mkdir -p "$WORK" || fail "cannot make $WORK"
    set -E
    trap 'fail "the script stopped at line $LINENO"' ERR
}

need() {
    local path
    for path in "$@"; do
        [ -s "$path" ] || fail "missing file $path"
    done
}

macros() {
    sed -n 's/^MACROS *= *//p' "$ROOT/flow/macros.mk"
}

# Technology, cell and memory LEFs of the flow's platform
layout_lefs() {
    local macro
    LEFS="$PLATFORM/lef/sg13g2_tech.lef $PLATFORM/lef/sg13g2_stdcell.lef"
    for macro in $(macros); do
        LEFS+=" $PLATFORM/lef/$macro.lef"
    done
    need $LEFS
}

# The routed netlist, as the flow writes it at the end or after fill. Without either, it is
# written here from the final DEF.
final_netlist() {
    local name
    for name in 6_final.v 6_1_fill.v; do
        if [ -s "$RESULTS/$name" ]; then
            NETLIST=$RESULTS/$name
            return 0
        fi
    done
    [ -s "$RESULTS/6_final.def" ] || fail "missing file $RESULTS/6_final.v (nor 6_1_fill.v or 6_final.def)"
    layout_lefs
    NETLIST=$WORK/6_final.v
    CHECK_LEFS=$LEFS CHECK_DEF=$RESULTS/6_final.def CHECK_OUT=$NETLIST \
        openroad_run "$WORK/netlist.log" "$CHECKS/write_netlist.tcl"
    echo "no netlist in $RESULTS, so it was written from 6_final.def"
}

# Cell and memory models for a simulation of the netlist, in compile order
sim_models() {
    local macro
    MODELS=("$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    for macro in $(macros); do
        MODELS+=("$KIT/sg13g2_sram/verilog/$macro.v")
    done
    MODELS+=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    need "${MODELS[@]}"
}

# The memory models need FUNCTIONAL without specify blocks, so a define file goes first.
sim_files() {
    local testbench=$1
    echo '`define FUNCTIONAL' > "$WORK/defines.v"
    printf '%s\n' "$WORK/defines.v" "${MODELS[@]}" "$NETLIST" "$testbench" > "$WORK/files.f"
}

# TOOLS
# Runs a command with a time limit and its output in a log. A time-out fails the check.
run_logged() {
    local log=$1
    shift
    local status=0
    timeout "$TOOL_TIMEOUT" "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        fail "$(basename "$1") ran out of time after $TOOL_TIMEOUT s, see $log"
    fi
    return "$status"
}

openroad_run() {
    local log=$1 script=$2
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    run_logged "$log" openroad -no_init -no_splash -threads "$THREADS" -exit "$script" ||
        fail "openroad stopped with exit $?, see $log"
    grep -q '^\[ERROR' "$log" && fail "openroad reported an error, see $log"
    return 0
}

# The simulator's command line lives with the other tool commands in tools/.
simulate() {
    local work=$1 files=$2 top=$3 log=$4
    local script=${GATE_SIM:-$ROOT/tools/gate_sim.sh}
    [ -f "$script" ] || fail "missing file $script, which runs the gate-level simulator"
    local status=0
    (cd "$work" && SIM_THREADS=$THREADS timeout "$TOOL_TIMEOUT" bash "$script" "$files" "$top") > "$log" 2>&1 ||
        status=$?
    [ "$status" -eq 124 ] && fail "the simulation ran out of time after $TOOL_TIMEOUT s, see $log"
    [ "$status" -eq 0 ] || fail "the simulation stopped with exit $status, see $log"
    return 0
}

# A Python step that finds a fault ends with the CHECK line. Any other stop is a crash.
step() {
    local output status=0
    output=$(timeout "$TOOL_TIMEOUT" "$@" 2>&1) || status=$?
    echo "$output"
    case "$(printf '%s\n' "$output" | tail -n 1)" in
        "CHECK $CHECK PASS") exit 0 ;;
        "CHECK $CHECK FAIL"*) exit 1 ;;
    esac
    [ "$status" -eq 124 ] && fail "$(basename "$2") ran out of time after $TOOL_TIMEOUT s"
    [ "$status" -eq 0 ] || fail "$(basename "$2") stopped with exit $status"
    return 0
}
