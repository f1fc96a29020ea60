# ANTENNAS
# The memories' address pins bring up to 85 of the ratio limit of 200 in
# their own metal (the partial areas of their LEF), which sign-off counts in
# full and the router's own check reads lower. One such net read 250 at
# sign-off and 162 in the router, which passed it. After the flow's own
# repair, a second one aims 40% under the limit and the changed nets are
# routed again. Repair on the global routes finds nothing to do, since it
# sees no detailed wires.
if {[repair_antennas -ratio_margin 40]} {
  detailed_route {*}$::all_args
}
