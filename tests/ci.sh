#!/bin/bash
# Runs every check of an integration and prints one line for each, then the totals.
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
NUM_CORES=${NUM_CORES:-8}
RESULTS=$BUILD_DIR/flow/results/ihp-sg13g2/marietta_hpp/base
LOGS=$BUILD_DIR/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# MODEL AND CASES
step model python3 -m unittest discover -s model -p "test_*.py"
cases_check() {
    rm -rf "$LOGS/cases"
    python3 model/make_cases.py --out "$LOGS/cases" &&
        diff -r -x floorplan_bad -x spares_bad -x checks_bad -x equivalence_bad -x spare_clock_bad "$LOGS/cases" tests/cases
}
step cases cases_check
extra_cases_check() {
    rm -rf "$LOGS/extra_cases"
    python3 model/make_cases.py --extra --out "$LOGS/extra_cases" && diff -r "$LOGS/extra_cases" tests/extra_cases
}
step extra_cases extra_cases_check

# FUNCTION
# Each sign-off level sets its own system period, so the flow's is not passed on.
unset SYS_PERIOD_NS
step function signoff run signoff/marietta_hpp.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" \
    --out "$BUILD_DIR/signoff/ci_function"
step design_155 python3 signoff/make_design_155.py --check
step function_155 signoff run signoff/marietta_hpp_155.toml --only lock,design,bench -j "$NUM_CORES" \
    --out "$BUILD_DIR/signoff/ci_function_155"

# EXTRA TESTBENCH
step extra_bench make extra-bench BUILD_DIR="$BUILD_DIR"
step extra_bench_faults make extra-bench-faults BUILD_DIR="$BUILD_DIR"

# RESET-DOMAIN CROSSINGS
step reset_crossings bash checks/run_reset_crossings.sh "$BUILD_DIR"
step reset_crossings_bad make reset-crossings-fault BUILD_DIR="$BUILD_DIR"

# FLOW THROUGH PLACEMENT AND EQUIVALENCE
step flow make place BUILD_DIR="$BUILD_DIR" NUM_CORES="$NUM_CORES"
step equivalence make equivalence BUILD_DIR="$BUILD_DIR" NUM_CORES="$NUM_CORES"
step equivalence_bad make -C tests/cases/equivalence_bad check BUILD="$(realpath -m "$BUILD_DIR/equivalence_bad")" \
    GOOD_BUILD="$(realpath -m "$BUILD_DIR")" NUM_CORES="$NUM_CORES"

# RESET LOW FROM TIME ZERO
step reset_low bash tests/reset_low.sh --netlist "$RESULTS/1_2_yosys.v" --work "$BUILD_DIR/reset_low" --jobs "$NUM_CORES"
step reset_low_bad make reset-low-fault BUILD_DIR="$BUILD_DIR" NUM_CORES="$NUM_CORES"

# CONSTRAINTS ON THE PLACED DESIGN
step early signoff run signoff/marietta_hpp.toml --early "$RESULTS/3_place.def" \
    --out "$BUILD_DIR/signoff/ci_early"
step early_155 signoff run signoff/marietta_hpp_155.toml --early "$RESULTS/3_place.def" \
    --out "$BUILD_DIR/signoff/ci_early_155"

# FLOORPLAN AND SCAN TARGETS
floorplan_check() {
    make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$BUILD_DIR/flow" \
        PLATFORM_DIR="$(realpath -m "$BUILD_DIR/platform")" FLOORPLAN_OUT="$(realpath -m "$BUILD_DIR/floorplan")" \
        vars > /dev/null &&
        python3 flow/check_floorplan.py --def "$RESULTS/3_place.def" \
            --settings "$BUILD_DIR/flow/objects/ihp-sg13g2/marietta_hpp/base/vars.sh"
}
step floorplan floorplan_check
step floorplan_bad make -C tests/cases/floorplan_bad check BUILD="$(realpath -m "$BUILD_DIR/floorplan_bad")"
step spares_bad make -C tests/cases/spares_bad check BUILD="$(realpath -m "$BUILD_DIR/spares_bad")" \
    GOOD_DEF="$(realpath -m "$RESULTS/3_place.def")" FLOORPLAN="$(realpath -m "$BUILD_DIR/floorplan/floorplan.json")" \
    SETTINGS="$(realpath -m "$BUILD_DIR/flow/objects/ihp-sg13g2/marietta_hpp/base/vars.sh")"

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
