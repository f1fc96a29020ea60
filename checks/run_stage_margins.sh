#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
source "$(dirname "$0")/correlation.sh"
check_start stage_margins "${1:-}"
signoff_folder "${2:-}"

FLOW_RC=${FLOW_RC:-$PLATFORM/setRC_slow.tcl}
need "$FLOW_RC"
slow_libs
shopt -s nullglob
reports=("$SIGNOFF_OUT"/timing/func/slow_*/sta.tsv)
[ ${#reports[@]} -eq 1 ] && [ -s "${reports[0]}" ] ||
    fail "expected one timing/func/slow_*/sta.tsv in $SIGNOFF_OUT, found: ${reports[*]}"

# STAGES
# Each stage's database and constraints, with the wires estimated as the flow estimates them there
STAGES=()
for entry in place:3_place:placement cts:4_cts:placement grt:5_1_grt:global_routing; do
    IFS=: read -r stage database wires <<< "$entry"
    need "$RESULTS/$database.odb" "$RESULTS/$database.sdc"
    CHECK_LIBS=$LIBS CHECK_ODB=$RESULTS/$database.odb CHECK_SDC=$RESULTS/$database.sdc CHECK_RC=$FLOW_RC \
        CHECK_WIRES=$wires CHECK_OUT=$WORK/$stage.tsv router_run "$WORK/$stage.log" "$CHECKS/stage_slack.tcl"
    summary=$(grep -m 1 '^stage_slack:' "$WORK/$stage.log") ||
        fail "the router gave no slacks for $database, see $WORK/$stage.log"
    echo "$database${summary#stage_slack}"
    STAGES+=(--stage "$stage=$WORK/$stage.tsv")
done
echo

# The margins that the flow declares for each stage
MARGINS_FILE=${STAGE_MARGINS_FILE:-$CHECKS/../flow/stage_margins.mk}
need "$MARGINS_FILE"
MARGINS=()
for entry in place:PLACE cts:CTS grt:GRT; do
    IFS=: read -r stage variable <<< "$entry"
    value=$(sed -n "s/^export ${variable}_STAGE_MARGIN *= *//p" "$MARGINS_FILE")
    [ -n "$value" ] || fail "$MARGINS_FILE sets no ${variable}_STAGE_MARGIN"
    MARGINS+=(--margin "$stage=$value")
done

step $PYTHON "$CHECKS/stage_margins.py" --signoff "${reports[0]}" "${STAGES[@]}" "${MARGINS[@]}" --out "$WORK/endpoints.tsv"
fail "the judging step gave no verdict"
