# STAGE MARGINS
# Setup slack that a stage's estimate must give up so that what is left is at
# most 0.15 ns optimistic against sign-off on 95% of the 500 worst endpoints.
# Setup repair at placement, after the tree and on the global routes aims at
# these margins, and the stage reports give each stage's worst slack less its
# margin. Each is the least margin of run a2, the first build with the layer
# values fitted on release 2.0, plus 0.05 ns and never below zero. On a2 the
# least margins were -0.02 ns at placement, -0.13 ns after the tree and
# -0.12 ns on the global routes, with the margins derived on run s6 (0.60,
# 0.53 and 0.00 ns) in the flow.
export PLACE_STAGE_MARGIN = 0.03
export CTS_STAGE_MARGIN = 0.00
export GRT_STAGE_MARGIN = 0.00
