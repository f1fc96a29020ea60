# Marietta-HPP release 2.3 at 155.52 MHz: the SQUELCH ECO, sys_clk 6.430 ns
include = ["signoff/marietta_hpp_155.limits.toml", "signoff/marietta_hpp_common.toml", "signoff/marietta_hpp_eco_common.toml"]
design = "$source/design_155.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "6.430" }

[[mode]]
name = "shift"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "6.430" }
