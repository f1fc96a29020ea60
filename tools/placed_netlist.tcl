read_db $::env(NETLIST_ODB)

# PHYSICAL-ONLY CELLS
# write_verilog keeps fill, decap, tap, end and antenna cells, which have no function,
# so their masters are named for removal.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "netlist: [llength $physical] physical-only masters left out: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
