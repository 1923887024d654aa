# Repair buffers by pass and need
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Read the instance names of every stage
# Each stage database is read apart from the session's own, so a name's first stage gives the pass that inserted it.
set stages {2_3_pdn 3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_place 4_1_tree 4_2_size 4_cts 5_1_grt 5_2_drt
    5_3_eco 5_4_trunks 6_final}
set first_stage [dict create]
foreach stage $stages {
    set database [odb::dbDatabase_create]
    odb::read_db $database $build_dir/$stage.odb
    set block [[$database getChip] getBlock]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $first_stage $name]} { dict set first_stage $name $stage }
        dict set present($stage) $name 1
        incr count
    }
    puts "repair need: $count instances in $stage"
    if {$stage eq "6_final"} {
        set final_block $block
        set dbu [$block getDbUnitsPerMicron]
    } else {
        odb::dbDatabase_destroy $database
    }
}

# Name the pass of each repair buffer
proc repair_pass {name} {
    if {![regexp {^(place|wire|fanout|load_slew|max_cap|rebuffer|split|clone)[0-9]+$} $name -> prefix]} {
        return ""
    }
    set stage [dict get $::first_stage $name]
    if {$stage eq "3_1_global_place"} {
        return "$stage global placement"
    }
    if {$prefix in {wire fanout load_slew max_cap}} {
        return "$stage design repair"
    }
    return "$stage setup repair"
}

# Find the driver that a repair buffer's net had before its pass
# The search runs upstream through every cell that the stage before the pass did not hold, and stops at a port or
# at the first pin whose cell that stage held. It also names the cells other than repair buffers that it passed,
# and a root that is a memory's capture flop, because the flow changed those nets before it repaired them.
proc root_driver {inst before} {
    set via {}
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $via] }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName]] $via] }
            }
            return [list "" $via]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $::present($before) $name]} {
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL" && [[$data getNet] getFirstOutput] ne "NULL"
                && [[[[[$data getNet] getFirstOutput] getInst] getMaster] isBlock]} {
                lappend via "capture flop"
            }
            return [list [list pin $name [[$driver getMTerm] getName]] [lsort -unique $via]]
        }
        if {[regexp {^(input|output)[0-9]+$} $name]} {
            lappend via "port buffer"
        } elseif {[string match *_channel_*_buffer $name]} {
            lappend via "channel buffer"
        } elseif {[repair_pass $name] eq ""} {
            lappend via "other cell"
        }
    }
}

# Sort the repair buffers of the routed design by pass and root driver
set judged_before {
    "3_1_global_place global placement" 2_3_pdn
    "3_3_repair design repair" 3_2_scan_stitch
    "3_3_repair setup repair" 3_2_scan_stitch
    "4_cts setup repair" 4_2_size
    "5_1_grt design repair" 4_cts
    "5_1_grt setup repair" 4_cts
}
set buffers [dict create]
set pass_area [dict create]
set roots [dict create]
foreach inst [$final_block getInsts] {
    set pass [repair_pass [$inst getName]]
    if {$pass eq ""} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr buffers $pass
    dict set pass_area $pass [expr {[dict exists $pass_area $pass] ? [dict get $pass_area $pass] + $area : $area}]
    if {![dict exists $judged_before $pass]} continue
    lassign [root_driver $inst [dict get $judged_before $pass]] root via
    regexp {^[a-z_]+} [$inst getName] prefix
    dict lappend roots $pass [list $root $area $prefix $via]
}

# Report the passes
puts [format "repair need: %-40s %7s %11s %7s" pass buffers um2 roots]
set total 0
set total_area 0.0
foreach pass [lsort [dict keys $buffers]] {
    set root_count [expr {[dict exists $roots $pass] ? [llength [lsort -unique [lmap item [dict get $roots $pass] {lindex $item 0}]]] : 0}]
    puts [format "repair need: %-40s %7d %11.1f %7d" $pass [dict get $buffers $pass] [dict get $pass_area $pass] $root_count]
    incr total [dict get $buffers $pass]
    set total_area [expr {$total_area + [dict get $pass_area $pass]}]
}
puts [format "repair need: %-40s %7d %11.1f" total $total $total_area]

# Stop here unless a pass is to be judged
if {![info exists ::env(REPAIR_PASS)]} { exit }
set judged_passes [lmap pass [dict keys $judged_before] {
    if {![string match "$::env(REPAIR_PASS) *" $pass]} continue
    set pass
}]
if {![llength $judged_passes]} { error "repair need: no pass $::env(REPAIR_PASS) to judge" }

# Open the database before the pass
# Global placement inserts its buffers while it places, so its nets are judged on its own result with every one of
# its buffers taken out again. The other passes are judged on the stage before them, in the session that they ran.
switch $::env(REPAIR_PASS) {
    3_1_global_place {
        open_stage $build_dir/3_1_global_place.odb $corners
        set_routing_layers -signal $routing_layers
        set inserted {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![dict exists $present(2_3_pdn) [$inst getName]]} { lappend inserted [$inst getName] }
        }
        puts "repair need: [llength $inserted] global placement buffers taken out"
        if {![llength $inserted]} { error "repair need: no global placement buffers found" }
        remove_buffers {*}$inserted
        estimate_parasitics -placement
    }
    3_3_repair {
        open_stage $build_dir/3_2_scan_stitch.odb $corners
        set_routing_layers -signal $routing_layers
        estimate_parasitics -placement
        free_scan_controls
    }
    4_cts {
        set ::clock_tree_built 1
        open_stage $build_dir/4_2_size.odb $corners
        set_routing_layers -signal $routing_layers -clock $clock_layers
        set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
        set_propagated_clock [all_clocks]
        read_constraints func slow
        free_scan_controls
        estimate_parasitics -placement
    }
    default {
        error "repair need: pass $::env(REPAIR_PASS) cannot be judged here"
    }
}
set block [ord::get_db_block]

# Return the slew and capacitance checks of a net at the slow corner
# Each check gives its worst pin with its limit. A port has no capacitance limit, so its net has no such check.
proc net_checks {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net [$net getName] -scenes slow -max_count 1000 -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    set checks [dict create]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> section]} continue
        if {[regexp {^\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)?\s*\((MET|VIOLATED)\)$} [string trim $line] -> limit value]} {
            if {![dict exists $checks $section] || $value > [lindex [dict get $checks $section] 0]} {
                dict set checks $section [list $value $limit]
            }
        }
    }
    return $checks
}

# Judge each root driver's net
set slew_limit 0.45
set fanout_limit 8
set slew_room [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
set cap_room [expr {1 - $cap_margin / 100.0}]
puts "repair need: met with room below [format %.3f $slew_room] ns and [expr {round($cap_room * 100)}]% of the capacitance limit"
set classes {"over slew" "over fanout" "over capacitance" "met, within margin" "met, with room" "not judged"}
foreach pass $judged_passes {
    if {![dict exists $roots $pass]} continue
    set verdict [dict create]
    set class_roots [dict create]
    set class_buffers [dict create]
    set class_area [dict create]
    set prefixes [dict create]
    set routes [dict create]
    set unlimited 0
    foreach item [dict get $roots $pass] {
        lassign $item root area prefix via
        if {![dict exists $verdict $root]} {
            set class "not judged"
            set net NULL
            if {[lindex $root 0] eq "port"} {
                set bterm [$block findBTerm [lindex $root 1]]
                if {$bterm ne "NULL"} { set net [$bterm getNet] }
            } elseif {[lindex $root 0] eq "pin"} {
                set inst [$block findInst [lindex $root 1]]
                if {$inst ne "NULL" && [$inst findITerm [lindex $root 2]] ne "NULL"} {
                    set net [[$inst findITerm [lindex $root 2]] getNet]
                }
            }
            if {$net ne "NULL"} {
                set checks [net_checks $net]
                if {![dict exists $checks slew]} {
                    set class "not judged"
                } else {
                    set slew [lindex [dict get $checks slew] 0]
                    set fanout [llength [$net getBTerms]]
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} { incr fanout }
                    }
                    if {[$net getFirstOutput] eq "NULL"} { incr fanout -1 }
                    set cap 0.0
                    set cap_limit 1e9
                    if {[dict exists $checks capacitance]} {
                        lassign [dict get $checks capacitance] cap cap_limit
                    } else {
                        incr unlimited
                    }
                    if {$slew > $slew_limit} {
                        set class "over slew"
                    } elseif {$fanout > $fanout_limit} {
                        set class "over fanout"
                    } elseif {$cap > $cap_limit} {
                        set class "over capacitance"
                    } elseif {$slew > $slew_room || $cap > $cap_room * $cap_limit} {
                        set class "met, within margin"
                    } else {
                        set class "met, with room"
                    }
                    puts [format "repair need: net %s slew %.3f fanout %d cap %.4f of %.4f %s" \
                        [$net getName] $slew $fanout $cap $cap_limit $class]
                }
            }
            if {$class eq "not judged"} { puts "repair need: root $root not judged" }
            dict set verdict $root $class
        }
        set class [dict get $verdict $root]
        dict incr prefixes "$class: $prefix"
        dict incr routes "$class: [expr {[llength $via] ? [join $via {, }] : {direct}}]"
        dict incr class_buffers $class
        dict set class_area $class [expr {[dict exists $class_area $class] ? [dict get $class_area $class] + $area : $area}]
    }
    dict for {root class} $verdict { dict incr class_roots $class }

    # Report the classes of one pass
    puts "repair need: $pass, $unlimited nets without a capacitance limit"
    puts [format "repair need: %-24s %7s %7s %11s" class nets buffers um2]
    foreach class $classes {
        if {![dict exists $class_roots $class]} continue
        puts [format "repair need: %-24s %7d %7d %11.1f" $class [dict get $class_roots $class] \
            [dict get $class_buffers $class] [dict get $class_area $class]]
        foreach key [lsort [concat [dict keys $prefixes "$class: *"] [dict keys $routes "$class: *"]]] {
            set count [expr {[dict exists $prefixes $key] ? [dict get $prefixes $key] : [dict get $routes $key]}]
            puts [format "repair need:     %-36s %7d" [string range $key [string length "$class: "] end] $count]
        }
    }
    if {[dict exists $class_roots "not judged"]} {
        error "repair need: [dict get $class_roots "not judged"] root nets of $pass could not be judged"
    }
}
