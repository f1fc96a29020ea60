read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach 100.0

proc box_centre { box } {
    list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# DRIVER OF EACH OUTPUT
set rows {}
set over 0
foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} } continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set driver ""
    if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } { set driver $iterm }
        }
    }
    if { $driver eq "" } {
        lappend rows [format "%-18s %-40s %-18s %9s %9s" $name "(none)" "" "" ""]
        incr over
        continue
    }
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    lassign [box_centre [$driver getBBox]] cell_x cell_y
    set distance [expr { (abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / $dbu }]
    set wire [$net getWire]
    set length [expr { $wire eq "NULL" ? "-" : [format %.1f [expr { [$wire getLength] / double($dbu) }]] }]
    set inst [$driver getInst]
    if { $distance > $reach } { incr over }
    lappend rows [format "%-18s %-40s %-18s %9.1f %9s" $name [$inst getName] [[$inst getMaster] getName] $distance $length]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-18s %-40s %-18s %9s %9s" port driver cell distance wire]
foreach row [lsort -dictionary $rows] { puts $report $row }
puts $report "[llength $rows] output ports, $over with a driver over $reach um from the pin"
puts $report "(distance: Manhattan, pin centre to the driver's output pin, um; wire: routed length of the port net, um)"
close $report
if { $over } {
    error "output_drivers: $over output ports are driven from more than $reach um away, listed in $::env(REPORT)"
}
