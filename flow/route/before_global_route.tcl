# SETUP MARGIN
# The step's setup repair on the global routes aims at the stage margin of
# their estimate.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_STAGE_MARGIN)
