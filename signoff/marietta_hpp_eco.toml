# Marietta-HPP release 2.3 at 140 MHz: the SQUELCH ECO, sys_clk 7.142 ns
include = ["signoff/marietta_hpp.limits.toml", "signoff/marietta_hpp_common.toml", "signoff/marietta_hpp_eco_common.toml"]
design = "$source/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/marietta_hpp.sdc"]
vars = { SYS_PERIOD_NS = "7.142" }
