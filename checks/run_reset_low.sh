#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
check_start reset_low "${1:-}"

# SYNTHESIZED AND ROUTED NETLISTS
final_netlist
need "$RESULTS/1_2_yosys.v"
for netlist in "$RESULTS/1_2_yosys.v" "$NETLIST"; do
    name=$(basename "$netlist" .v)
    status=0
    run_logged "$WORK/$name.log" bash "$ROOT/tests/reset_low.sh" --netlist "$netlist" --work "$WORK/$name" \
        --jobs "$THREADS" || status=$?
    summary=$(tail -n 1 "$WORK/$name.log")
    [ "$status" -eq 0 ] || fail "$name: $summary, see $WORK/$name.log"
    echo "$name: $summary"
done
echo "CHECK $CHECK PASS"
