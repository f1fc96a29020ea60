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

# IDLE SPARES
# Spare cells whose inputs are all tied have no function either, and the
# proof takes no register that the RTL lacks.
source [file join [file dirname [info script]] .. flow spares spares.tcl]
set idle {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [spare_is_idle $inst] } {
    lappend idle $inst
  }
}
foreach inst $idle {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      $net setDoNotTouch 0
    }
    $iterm disconnect
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]] } {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "netlist: [llength $idle] idle spare cells left out"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
