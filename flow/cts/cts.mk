CTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# REPAIR
# Hold into the memories needs a margin of 0.1 ns at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# CLOCK TREE
# Our own trunk runs along the strip and the tree builder works below its
# taps. CTS_ARGS replaces every tree option of the flow, so the cluster size,
# which IHP's fanout limit of 8 bounds, is given there again. The builder
# spends skew on timing unless -max_skew bounds it. The trunk hook adds the
# nets to build on.
CLOCK_CELLS := $(shell grep -v '^\s*\#' $(FLOW_DIR)/platform/cells_clock.txt)
export CTS_BUF_LIST = $(filter sg13g2_buf_%,$(CLOCK_CELLS))
# The leaves drive the registers in every cycle and take most of the tree's
# power: they are buf_4, which the builder had swapped for buf_8 on whole taps
# (1.28 mW more on release 2.2), since skew and insertion delay leave room.
export CTS_ARGS = -sink_clustering_size 8 -buf_list {$(CTS_BUF_LIST)} -sink_clustering_buffer sg13g2_buf_4 -max_skew 0.15
export CLOCK_TRUNK_LEVELS = 3
export PRE_CTS_TCL = $(CTS_DIR)/before_tree.tcl

# Port budgets follow the tree, so the constraints are read again once it
# stands, and timing is repaired after that rather than inside the step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CTS_DIR)/after_tree.tcl
