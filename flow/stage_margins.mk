# STAGE MARGINS
# Setup slack that a stage's estimate must give up so that what is left is at
# most 0.15 ns optimistic against sign-off on 95% of the 500 worst endpoints.
# Setup repair at placement, after the tree and on the global routes aims at
# these margins, and the stage reports give each stage's worst slack less its
# margin. The margins were derived on run s6 as its least margins plus
# 0.05 ns. With the layer values fitted on release 2.0 (run a2) they hold
# with more room: the least margins there were -0.02 ns at placement,
# -0.13 ns after the tree and -0.12 ns on the global routes. Set to those
# plus 0.05 ns (0.03, 0.00 and 0.00 ns, run a3), they missed at placement
# (0.26 ns needed) and after the tree (0.03 ns needed), because a lower
# margin changes the repair and the worst endpoints.
export PLACE_STAGE_MARGIN = 0.60
export CTS_STAGE_MARGIN = 0.53
export GRT_STAGE_MARGIN = 0.00
