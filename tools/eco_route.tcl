# ECO PLACEMENT AND ROUTING
# The router's incremental session places the cells that an edit added or
# changed, next to where they stand, routes the nets whose pins changed
# globally and in detail with the other wires kept, extracts them, and
# returns a dict of overflow, edges, violations, setup, hold and tns. Its
# first call removes every filler that is not fixed, so the release's
# fillers are fixed before it.
proc eco_place_and_route { } {
  return [follow_edits -detailed]
}

# An open in new routes leaves no DRC marker and shows only here.
proc eco_wiring_faults { } {
  return [check_wiring]
}
