#!/bin/bash
# Gate-level run that records the activity of every net under one scope:
# activity_sim.sh FILES.f TOP SCOPE SAIF [PLUSARGS...], with SCOPE an instance
# path such as tb.dut. The cell models are library cells, so their own nets
# are not recorded.
set -eu
[ $# -ge 4 ] || { echo "usage: activity_sim.sh FILES.f TOP SCOPE SAIF [PLUSARGS...]"; exit 2; }
files=$1 top=$2 scope=$3 saif=$4
shift 4
exec poppy sim -f "$files" --top "$top" -nospecify --threads "${SIM_THREADS:-4}" \
    --activity "$saif" --activity-scope "$scope" "$@"
