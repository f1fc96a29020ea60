# The release layout and its planted faults, for marietta_hpp and marietta_hpp_155
[files]
synth = "$build/flow/results/ihp-sg13g2/marietta_hpp/base/1_2_yosys.v"
def = "$build/flow/results/ihp-sg13g2/marietta_hpp/base/$layout.def"
gds = "$build/flow/results/ihp-sg13g2/marietta_hpp/base/6_final.gds"

# PLANTED FAULTS
# Sign-off's own mutants are drawn over every module and seldom land on the
# few lines of the path alarm flags, so each rule of the flags has a fault of
# its own.
[[fault]]
name = "clear_over_set"
patch = "tests/faults/clear_over_set.patch"
fails = "bench"

[[fault]]
name = "lop_cleared_by_bit3"
patch = "tests/faults/lop_cleared_by_bit3.patch"
fails = "bench"

[[fault]]
name = "flags_on_flush_reset"
patch = "tests/faults/flags_on_flush_reset.patch"
fails = "bench"

[[fault]]
name = "ais_c_missing"
patch = "tests/faults/ais_c_missing.patch"
fails = "bench"

# Each rule of the squelch has a fault of its own.
[[fault]]
name = "lane_ungated"
patch = "tests/faults/lane_ungated.patch"
fails = "bench"

[[fault]]
name = "j1_ungated"
patch = "tests/faults/j1_ungated.patch"
fails = "bench"

[[fault]]
name = "squelch_not_reset"
patch = "tests/faults/squelch_not_reset.patch"
fails = "bench"

[[fault]]
name = "flags_bit12"
patch = "tests/faults/flags_bit12.patch"
fails = "bench"

# Each kind of clock gate added for power in release 3.0 has a fault that
# closes it in a cycle where it must open: a data stage, a configuration
# register and a memory.
[[fault]]
name = "gather_gate_late"
patch = "tests/faults/gather_gate_late.patch"
fails = "bench"

[[fault]]
name = "fields_gate_header_only"
patch = "tests/faults/fields_gate_header_only.patch"
fails = "bench"

[[fault]]
name = "map_memory_read_edge"
patch = "tests/faults/map_memory_read_edge.patch"
fails = "bench"

# Each kind of clock or memory enable of release 3.0 has a fault that closes
# it in a cycle where it must open.
[[fault]]
name = "carry_stage_short"
patch = "tests/faults/carry_stage_short.patch"
fails = "bench"

[[fault]]
name = "counter_write_short"
patch = "tests/faults/counter_write_short.patch"
fails = "bench"
