# READ REGISTERS, SCAN CHAINS, SCAN ENABLE TREE
# The chains are stitched by location, so the registers move first.
set hooks [file dirname [info script]]
source [file join $hooks .. floorplan place_read_registers.tcl]
source [file join $hooks .. scan scan_stitch.tcl]
source [file join $hooks .. scan scan_enable_tree.tcl]
