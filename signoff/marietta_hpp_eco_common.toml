# Release 2.3, the metal-only ECO on release 2.2's routed layout, for
# marietta_hpp_eco and marietta_hpp_eco_155
[vars]
source = "build/eco/source"        # the patched copy, named from the project's root as its design file names it

[files]
synth = "$build/eco/synth/1_2_yosys.v"
def = "$build/flow/results/ihp-sg13g2/marietta_hpp/eco/$layout.def"
gds = "$build/flow/results/ihp-sg13g2/marietta_hpp/eco/6_final.gds"

# FROZEN
# Release 2.2's final layout is the start. Every cell stays as it is, fill
# included, so the base layers are unchanged, and the supply grid's
# TopMetal1 and TopVia1 too.
[frozen]
start = "$build/flow/results/ihp-sg13g2/marietta_hpp/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 2.3 adds SQUELCH from release 2.2's spare cells by metal and via changes only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# PLANTED FAULTS
# Each rule of the squelch has a fault of its own, patched into the patched
# copy of the sources, which the bench reads.
[[fault]]
name = "lane_ungated"
patch = "eco/faults/lane_ungated.patch"
fails = "bench"

[[fault]]
name = "j1_ungated"
patch = "eco/faults/j1_ungated.patch"
fails = "bench"

[[fault]]
name = "squelch_not_reset"
patch = "eco/faults/squelch_not_reset.patch"
fails = "bench"

[[fault]]
name = "flags_bit12"
patch = "eco/faults/flags_bit12.patch"
fails = "bench"
