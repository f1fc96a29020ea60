#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
check_start cell_lists "${1:-}"

final_netlist
LIBS=$PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in $(macros); do
    LIBS+=" $PLATFORM/lib/${macro}_slow_1p08V_125C.lib"
done
need $LIBS "$ROOT/flow/platform/cells_approved.txt" "$ROOT/flow/platform/cells_clock.txt"
[ -n "$(macros)" ] || fail "no memory macros in $ROOT/flow/macros.mk"

step $PYTHON "$CHECKS/cell_lists.py" --netlist "$NETLIST" --liberty $LIBS --macros $(macros) \
    --approved "$ROOT/flow/platform/cells_approved.txt" --clock-cells "$ROOT/flow/platform/cells_clock.txt"
fail "the judging step gave no verdict"
