# SETUP REPAIR
# Placement repairs setup to its stage margin, the optimism that its estimate
# showed against sign-off, so that what it leaves is what sign-off will see.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_STAGE_MARGIN)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] check_place_stage.tcl]
