# STAGE MARGINS
# Setup slack that a stage's estimate must give up so that what is left is at
# most 0.15 ns optimistic against sign-off on 95% of the 500 worst endpoints.
# Setup repair at placement, after the tree and on the global routes aims at
# these margins, and the stage reports give each stage's worst slack less its
# margin. They were derived on the build of run b1, whose flow timed with the
# fitted layer RC and repaired to no margin: the least margins there were
# 0.20 ns at placement, none after the tree (0.00) and none on the global
# routes (-0.12, pessimistic). Each is set 0.05 ns higher so that the next
# build keeps the share, and none below zero.
export PLACE_STAGE_MARGIN = 0.25
export CTS_STAGE_MARGIN = 0.05
export GRT_STAGE_MARGIN = 0.00
