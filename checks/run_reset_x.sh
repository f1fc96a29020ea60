#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"
check_start reset_x "${1:-}"

final_netlist
sim_models
echo "netlist: $NETLIST"
sim_files "$CHECKS/reset_x_tb.sv"

simulate "$WORK" "$WORK/files.f" reset_x_tb "$WORK/simulation.log"
step $PYTHON "$CHECKS/reset_x.py" --log "$WORK/simulation.log"
fail "the judging step gave no verdict"
