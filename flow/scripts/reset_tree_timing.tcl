set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] .. scan scan_common.tcl]

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times them
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $results/[dict get {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb} $stage]
source $::env(PLATFORM_DIR)/setRC_[dict get {slow slow typ typical fast fast} $corner].tcl

proc parasitics {} {
    switch $::stage {
        place - cts { estimate_parasitics -placement }
        grt { estimate_parasitics -global_routing }
        final { read_spef $::results/6_final.spef }
    }
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, with their uncertainty and
# derates. Wires come first so that the mean arrival for the port budgets
# sees them, and again after it.
set ::env(SIGNOFF_MODE) $mode
parasitics
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
source $::env(SDC_FILE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
parasitics
set sta_recovery_removal_checks_enabled 1

# BYPASS MULTIPLEXERS
set block [ord::get_db_block]
set bypass [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set select [$inst findITerm S]
    if {[$select getNet] eq "NULL" || [scan_source [$select getNet]] ne {port test_mode}} continue
    foreach data {A0 A1} {
        set net [[$inst findITerm $data] getNet]
        if {$net eq "NULL"} continue
        set source [scan_source $net]
        if {[lindex $source 0] ne "inst"} continue
        if {[regexp {^u_reset\.u_(\w+)\.stage(_reg)?(\[1\]|_1_)} [scan_plain_name [lindex $source 1]] -> name]} {
            dict lappend bypass $name $inst
        }
    }
}

proc figure {value} {
    expr {abs($value) > 1e20 ? "none" : [format %.3f $value]}
}

set data [open $::env(DATA) a]
set treed [dict create]
foreach name {sys_main sys_flush line_flush} {
    if {![dict exists $bypass $name] || [llength [dict get $bypass $name]] != 1} {
        puts $data "tree $name mode $mode corner $corner missing"
        puts "reset tree $name: no single bypass multiplexer"
        continue
    }
    set mux [lindex [dict get $bypass $name] 0]

    # TREE
    # Every buffer and inverter below the multiplexer belongs to the tree.
    # Those that the builder did not make and keep came from a repair.
    set pending {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { lappend pending [list [$iterm getNet] 0 0] }
    }
    set cells 0
    set foreign {}
    set fanout 0
    set sinks {}
    set asynchronous {}
    set depths {}
    set inverted 0
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth polarity
        set pending [lrange $pending 0 end-1]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                incr cells
                if {![$inst isDoNotTouch]} { lappend foreign [$inst getName] }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}] \
                            [expr {$polarity ^ [string match *inv* $master]}]]
                    }
                }
                continue
            }
            lappend sinks $iterm
            lappend depths $depth
            # A clock gate that opens during reset takes the reset inverted as
            # data, which is meant; an asynchronous pin never may.
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                if {$polarity} { incr inverted }
                lappend asynchronous [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                dict set treed [$inst getName]/[[$iterm getMTerm] getName] $name
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    if {![llength $asynchronous]} {
        puts $data "tree $name mode $mode corner $corner missing"
        puts "reset tree $name: no asynchronous pin below [$mux getName]"
        continue
    }

    # FIGURES
    set slews [lmap pin $asynchronous { get_property $pin slew_max }]
    set early [lmap pin $asynchronous { get_property $pin arrival_min }]
    set late [lmap pin $asynchronous { get_property $pin arrival_max }]
    set recovery [lmap pin $asynchronous { get_property $pin slack_max }]
    set removal [lmap pin $asynchronous { get_property $pin slack_min }]
    puts $data [format "tree %s mode %s corner %s stage %s levels %d %d sinks %d asynchronous %d cells %d fanout %d\
        foreign %d inverted %d slew %s arrival %s %s recovery %s removal %s" \
        $name $mode $corner $stage [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [llength $sinks] [llength $asynchronous] $cells $fanout [llength $foreign] $inverted \
        [figure [tcl::mathfunc::max {*}$slews]] [figure [tcl::mathfunc::min {*}$early]] \
        [figure [tcl::mathfunc::max {*}$late]] [figure [tcl::mathfunc::min {*}$recovery]] \
        [figure [tcl::mathfunc::min {*}$removal]]]

    # WORST PATHS AND FOREIGN CELLS, for the log
    puts "reset tree $name, $stage, $mode mode, $corner corner: cells not built by the flow: [lrange $foreign 0 9]"
    report_checks -to $asynchronous -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -to $asynchronous -path_delay min -format full_clock_expanded -digits 3
}
# PINS THAT NO TREE REACHES
# Every asynchronous pin hangs on a tree, but the synchronizers' own and
# those that a tie cell holds off.
set strays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[string match u_reset.* [scan_plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {RESET_B SET_B} || [dict exists $treed [$inst getName]/$pin]} continue
        set driver [scan_driver [$iterm getNet]]
        if {[lindex $driver 0] eq "inst" && [string match sg13g2_tie* [[[lindex $driver 1] getMaster] getName]]} continue
        lappend strays [$inst getName]/$pin
    }
}
puts $data "strays mode $mode corner $corner count [llength $strays] [lrange $strays 0 4]"
close $data
