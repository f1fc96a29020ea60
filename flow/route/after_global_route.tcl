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

# ANTENNAS
# The memories' address pins bring up to 85 of the ratio limit of 200 in
# their own metal (the partial areas of their LEF), which sign-off counts in
# full and the router's own check reads lower. One such net read 250 at
# sign-off and 162 in the router. The repair on the global routes therefore
# aims 40% under the limit.
repair_antennas -iterations 5 -ratio_margin 40
check_placement -verbose
