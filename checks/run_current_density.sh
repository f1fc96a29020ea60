#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
source "$(dirname "$0")/correlation.sh"
check_start current_density "${1:-}"
signoff_folder "${2:-}"

DEF=$RESULTS/6_final.def
LIMITS=$KIT/sg13g2_stdcell/lef/sg13g2_tech.lef
CONFIG=${SIGNOFF_CONFIG:-$ROOT/signoff/${DESIGN}_common.toml}
need "$DEF" "$LIMITS" "$CONFIG"
layout_lefs
shopt -s nullglob
CURRENTS=("$SIGNOFF_OUT"/ir/*.current.csv)
[ ${#CURRENTS[@]} -gt 0 ] || fail "no current file in $SIGNOFF_OUT/ir"
need "${CURRENTS[@]}"

CHECK_LEFS=$LEFS CHECK_DEF=$DEF CHECK_OUT=$WORK/shapes.tsv openroad_run "$WORK/shapes.log" "$CHECKS/supply_shapes.tcl"
step $PYTHON "$CHECKS/current_density.py" --lef "$LIMITS" --shapes "$WORK/shapes.tsv" --def "$DEF" \
    --config "$CONFIG" --currents "${CURRENTS[@]}"
fail "the judging step gave no verdict"
