read_db $::env(POWER_DB)

# CELLS WITHOUT SIGNAL PINS
# Fill and decap cells have nothing to simulate and make up most of the
# instances of a filled layout, so their masters are left out. Antenna cells
# stay, because their pins load a net and the power step counts them.
set empty {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
  }]
  if {![llength $signals]} {
    lappend empty [$master getName]
  }
}
set empty [lsort -unique $empty]
puts "stage netlist: masters without signal pins left out: $empty"

write_verilog -remove_cells $empty $::env(POWER_NETLIST)
if {[info exists ::env(POWER_DEF_OUT)]} {
  write_def $::env(POWER_DEF_OUT)
}
