# SETUP REPAIR
# Placement repairs setup to its stage margin, the optimism that its estimate
# showed against sign-off, so that what it leaves is what sign-off will see.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_STAGE_MARGIN)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# POWER RECOVERY
# Cells on paths with slack at both grades are downsized to the same margin,
# here rather than after routing, so that the stage report and the stage
# margins see the smaller cells.
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(PLACE_STAGE_MARGIN)
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] check_place_stage.tcl]
