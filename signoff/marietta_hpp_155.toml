# Marietta-HPP at 155.52 MHz: sys_clk 6.430 ns, twice the line rate
include = ["signoff/marietta_hpp_155.limits.toml", "signoff/marietta_hpp_common.toml", "signoff/marietta_hpp_base.toml"]
design = "design_155.json"

# MODES
# One constraint file serves both modes and both levels. It reads SIGNOFF_MODE,
# holds the test controls by case analysis and takes the system period from
# SYS_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "6.430" }

[[mode]]
name = "shift"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "6.430" }

# GOALS
# Release 3.0's workload power, 10% below release 2.3's 66.66 mW at this grade
# (run s14)
[[goal]]
figure = "power_mw"
max = 59.99

# DECKS
# The block is over 10,000 cells: the kit's main rules, as at a release. The
# extra rules and density run once per release on the final GDS with
# signoff/marietta_hpp_decks.toml (make signoff-decks).
[decks]
extra_rules = false
