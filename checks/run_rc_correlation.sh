#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
source "$(dirname "$0")/correlation.sh"
check_start rc_correlation "${1:-}"
signoff_folder "${2:-}"

DEF=$RESULTS/6_final.def
GLOBAL_ROUTES=${GLOBAL_ROUTES:-$RESULTS/5_1_grt.odb}
FLOW_RC=$PLATFORM/setRC_slow.tcl
TECH_LEF=$PLATFORM/lef/sg13g2_tech.lef
need "$DEF" "$GLOBAL_ROUTES" "$PLATFORM"/setRC_{typical,slow,fast}.tcl "$TECH_LEF"
slow_libs

shopt -s nullglob
declare -A SPEFS
for corner in typ slow fast; do
    spefs=("$SIGNOFF_OUT"/parasitics/${corner}_*.spef)
    [ ${#spefs[@]} -eq 1 ] && [ -s "${spefs[0]}" ] ||
        fail "expected one ${corner}_*.spef in $SIGNOFF_OUT/parasitics, found: ${spefs[*]}"
    SPEFS[$corner]=${spefs[0]}
done

# ROUTED WIRES AND FIT
export OMP_NUM_THREADS=$THREADS OPENBLAS_NUM_THREADS=$THREADS
step $PYTHON "$CHECKS/rc_correlation.py" measure --work "$WORK" --def "$DEF" --lef "$TECH_LEF" \
    --typical "${SPEFS[typ]}" --slow "${SPEFS[slow]}" --fast "${SPEFS[fast]}"
step $PYTHON "$ROOT/flow/platform/make_fitted_rc.py" "$WORK/fitted_rc.tsv" "$WORK/fitted"

# GLOBAL-ROUTE ESTIMATES
for entry in "flow:$FLOW_RC" "fitted:$WORK/fitted/setRC_slow.tcl"; do
    IFS=: read -r values rc <<< "$entry"
    CHECK_LIBS=$LIBS CHECK_ODB=$GLOBAL_ROUTES CHECK_RC=$rc CHECK_OUT=$WORK/grt_$values.spef \
        router_run "$WORK/grt_$values.log" "$CHECKS/grt_estimate.tcl"
    need "$WORK/grt_$values.spef"
done

step $PYTHON "$CHECKS/rc_correlation.py" judge --work "$WORK" --rc-dir "$PLATFORM" \
    --grt-flow "$WORK/grt_flow.spef" --grt-fitted "$WORK/grt_fitted.spef"
fail "the judging step gave no verdict"
