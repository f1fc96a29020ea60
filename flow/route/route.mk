ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# GLOBAL ROUTE
# The platform copy sets the layer adjustments (0.65 on Metal2, 0.5 on Metal3,
# 0.15 above) and the tracks on the cells' grid. The memories' LEF views carry
# antenna areas on their pins, so the flow's antenna repair covers the nets
# into them.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/after_global_route.tcl

# DETAILED ROUTE
# The repair on extracted wires is a stage of its own after this one.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(ROUTE_DIR)/after_detail_route.tcl
