# Scan enable network figures
# Usage: openroad -exit runs/scan_enable.tcl with SCAN_ENABLE_DB, SCAN_ENABLE_SPEF and SCAN_ENABLE_CORNER (slow or
# fast) set; the SPEF is the sign-off run's extraction at that corner.
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl

# Open the routed design in the shift mode
set role $::env(SCAN_ENABLE_CORNER)
read_corners $role
read_db $::env(SCAN_ENABLE_DB)
set ::clock_tree_built 1
read_constraints shift $role
read_spef $::env(SCAN_ENABLE_SPEF)
set block [ord::get_db_block]

# Walk the network from the port
# Buffers, inverters and delay cells belong to the network; every other input pin that it reaches is a sink.
set queue [list [[$block findBTerm scan_en] getNet]]
set cells [dict create]
set sinks {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            dict lappend cells $master [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } else {
            lappend sinks $iterm
        }
    }
}

# Report the cells by class
# Repair names its hold cells hold*, and its slew and fanout buffers otherwise.
dict for {master names} $cells {
    set hold 0
    foreach name $names {
        if {[string match hold* $name]} { incr hold }
    }
    puts [format "scan enable: %-22s %4d cells, %4d of them hold cells" $master [llength $names] $hold]
}

# Report the worst transition at each kind of sink
set worst [dict create]
set count [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        set kind "clock gate"
    } elseif {[$iterm getMTerm] ne "NULL" && [[$inst getMaster] isSequential]} {
        set kind flop
    } else {
        set kind other
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
    }
}
dict for {kind entry} $worst {
    puts [format "scan enable: %d %s pins, worst transition %.4f ns at %s (%s corner)" \
        [dict get $count $kind] $kind [lindex $entry 0] [lindex $entry 1] $role]
}
if {![dict exists $worst flop] || ![dict exists $worst "clock gate"]} {
    error "scan enable: the network reaches no flop or no clock gate"
}
