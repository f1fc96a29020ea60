#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
check_start utilization "${1:-}"

DEF=$RESULTS/6_final.def
SYNTHESIZED=${SYNTHESIZED:-$RESULTS/1_2_yosys.v}
need "$DEF" "$SYNTHESIZED"
layout_lefs

status=0
CHECK_LEFS=$LEFS CHECK_DEF=$DEF CHECK_OUT=$WORK/layout.tsv run_logged "$WORK/layout.log" \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$CHECKS/utilization.tcl" || status=$?
if [ "$status" -ne 0 ] || grep -q '^DEF UNREADABLE\|^\[ERROR' "$WORK/layout.log"; then
    grep -m 3 '^DEF UNREADABLE\|^\[ERROR' "$WORK/layout.log"
    fail "the final DEF cannot be read, see $WORK/layout.log"
fi

step $PYTHON "$CHECKS/utilization.py" --layout "$WORK/layout.tsv" --synthesized "$SYNTHESIZED"
fail "the judging step gave no verdict"
