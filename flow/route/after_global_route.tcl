# HOLD
# The step's own hold repair comes before its last placement and routing
# updates, after which a few port paths were back under the margin (0.04 ns
# at the fast corner). One more hold repair on the final global routes
# restores it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
