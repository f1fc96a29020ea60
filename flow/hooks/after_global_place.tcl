# MAPPER OUTPUT STAGES, READ REGISTERS, SPARES, SCAN CHAINS, SCAN ENABLE AND RESET TREES
# The chains are stitched by location, so the registers move first. The
# floorplan writes the bands and sources the script that fences the stages.
set hooks [file dirname [info script]]
source $::env(OUTPUT_BANDS_TCL)
source [file join $hooks .. floorplan place_read_registers.tcl]
source [file join $hooks .. spares place_spares.tcl]
source [file join $hooks .. scan scan_stitch.tcl]
source [file join $hooks .. floorplan place_port_buffers.tcl]
source [file join $hooks .. scan scan_enable_tree.tcl]
source [file join $hooks .. reset reset_trees.tcl]
