# Marietta-HPP at 140 MHz: sys_clk 7.142 ns
include = ["signoff/marietta_hpp.limits.toml", "signoff/marietta_hpp_common.toml", "signoff/marietta_hpp_base.toml"]
design = "design.json"

# MODES
# One constraint file serves both modes and both levels. It reads SIGNOFF_MODE,
# holds the test controls by case analysis and takes the system period from
# SYS_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "7.142" }

# GOALS
# Release 3.0's workload power, 10% below release 2.3's 63.05 mW at this grade
# (run s14). A saving in the clock network is about 0.9 times as large here as
# at 155.52 MHz, so this goal binds for such savings.
[[goal]]
figure = "power_mw"
max = 56.74

# DECKS
# The block is over 10,000 cells: the kit's main rules, as at a release. The
# extra rules and density run once per release on the final GDS with
# signoff/marietta_hpp_decks.toml (make signoff-decks).
[decks]
extra_rules = false
