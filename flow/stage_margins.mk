# STAGE MARGINS
# Setup slack that a stage's estimate must give up so that what is left is at
# most 0.15 ns optimistic against sign-off on 95% of the 500 worst endpoints.
# Setup repair at placement, after the tree and on the global routes aims at
# these margins, and the stage reports give each stage's worst slack less its
# margin. The first margins, derived on run b1 (0.25, 0.05 and 0.00 ns), held
# on the global routes of run s6 but not at placement and after the tree: the
# output-stage fences and the scan enable tree came after b1, and the nets
# into the fenced crossbar registers read short until global routing. On run
# s6 the least margins were 0.55 ns at placement, 0.48 ns after the tree and
# none on the global routes (-0.04). Each is set 0.05 ns higher, none below
# zero.
export PLACE_STAGE_MARGIN = 0.60
export CTS_STAGE_MARGIN = 0.53
export GRT_STAGE_MARGIN = 0.00
