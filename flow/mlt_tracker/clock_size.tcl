# Tracker clock tree sizing
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the tree with the typical corner as well
# The tree's buffers are sized to sign-off's clock transition limit at the typical corner too. This runs in a
# session of its own, because the session that built the tree estimated no wire on some of the builder's nets.
set ::clock_tree_built 1
open_stage $build_dir/4_1_tree.odb [concat $corners typical]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return how far the transitions at a net's loads reach towards their targets, as the largest ratio over both corners
proc load_slew_ratio {net} {
    global clock_slew_target
    set ratio 0.0
    foreach iterm [net_loads $net] {
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            foreach corner {slow typical} {
                set scene [sta::find_scene $corner]
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                    set ratio [expr {max($ratio, $slew / $clock_slew_target($corner))}]
                }
            }
        }
    }
    return $ratio
}

# Estimate the wires of the nets at an instance's pins again
# Resizing a cell drops the estimated wires of the nets at its pins, and a full estimate takes seconds.
proc estimate_pin_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [sta::find_net [string map {\\ {}} [$net getName]]]
    }
}

# Enlarge each tree buffer that its loads need
# Every buffer keeps its size unless the transition at a pin that it drives misses the target at the slow or the
# typical corner, less a further 5% for the legalisation and repair that follow. It then takes the next size up
# until it meets both. The deepest nets go first, so each level sees the final input pins of the level below, and
# passes repeat until no buffer changes, because a level enlarged above sharpens the transitions below it.
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
estimate_parasitics -placement
sta::find_delays
set drivers {}
foreach port {clk_core clk_pose} {
    foreach net [lreverse [clock_network $port]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
            if {[string match clock_buffer_* [$driver getName]]} continue
            lappend drivers [list $driver $net]
        }
    }
}
for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    foreach entry $drivers {
        lassign $entry driver net
        set name [string map {\\ {}} [$driver getName]]
        set first [expr {max(0, [lsearch $clock_sizes [[$driver getMaster] getName]])}]
        foreach size [lrange $clock_sizes $first end] {
            if {[[$driver getMaster] getName] ne $size} {
                replace_cell $name $size
                estimate_pin_nets $driver
                sta::find_delays
                incr changed
            }
            if {[load_slew_ratio $net] <= 0.95} break
        }
    }
    puts "clock: sizing pass $pass changed $changed buffers"
    if {$pass > 1 && $changed == 0} break
}
set sized {}
foreach entry $drivers {
    dict incr sized [[[lindex $entry 0] getMaster] getName]
}
foreach memory [memory_instances] {
    set memory_name [string map {.u_ram ""} [$memory getName]]
    set size [lindex $clock_sizes 0]
    foreach inst [$block getInsts] {
        if {![string match clock_leaf_buffer_${memory_name}_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[lsearch $clock_sizes $master] > [lsearch $clock_sizes $size]} { set size $master }
    }
    replace_cell clock_buffer_$memory_name $size
    estimate_pin_nets [$block findInst clock_buffer_$memory_name]
    dict incr sized $size
}
puts "clock: sized the tree's buffers to [join [lmap {name count} $sized {list $name $count}] {, }]"

# Return the clock gate that a register's clock passes, or an empty string
proc register_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Balance each clock gate's registers against the free ones
# The tree builder balances the clock gates against its own estimate of the register tree, which the sizing
# above has changed, and it delays some gates through chains of its delay buffers. Each gate's feed buffer is
# therefore hung again on the free tree net nearest in time to where the gate's registers meet the middle of the
# free registers' window, weighing 2,000 um of wire as 1 ns. A gate within 0.05 ns of that stays where it is. The
# registers and the free nets are timed once, before any gate moves, because one more small load hardly moves them.
sta::worst_slack_cmd max
foreach port {clk_core clk_pose} {
    set free {}
    set gated {}
    set port_nets {}
    foreach net [clock_network $port] { dict set port_nets $net 1 }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        if {![dict exists $port_nets [$clock_pin getNet]]} continue
        set time [clock_arrival $clock_pin]
        if {$time eq ""} continue
        set gate [register_gate $clock_pin]
        if {$gate eq ""} {
            lappend free $time
        } else {
            dict lappend gated [$gate getName] $time
        }
    }
    set free [lsort -real $free]
    set centre [expr {([lindex $free 0] + [lindex $free end]) / 2.0}]
    puts [format "clock: free registers of %s arrive at %.3f to %.3f ns" $port [lindex $free 0] [lindex $free end]]

    # List the free nets with room for one more load
    # A net that feeds a clock gate is left out, so that no feed can come to hang on another gate's feed
    set open_nets {}
    foreach net [ungated_nets $port] {
        if {[llength [net_loads $net]] >= $grade_fanout} continue
        set feeds_gate 0
        foreach iterm [net_loads $net] {
            if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} { set feeds_gate 1 }
        }
        if {$feeds_gate} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set time [clock_arrival $iterm]
                lassign [$iterm getAvgXY] found x y
                if {$time ne ""} { lappend open_nets [list $net $time $x $y] }
            }
        }
    }

    dict for {name times} $gated {
        set gate [$block findInst $name]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set error [expr {$mean - $centre}]
        if {abs($error) <= 0.05} continue
        set feed [[[$gate findITerm CLK] getNet] getITerms]
        set feed_buffer ""
        foreach iterm $feed {
            if {[$iterm isOutputSignal]} { set feed_buffer [$iterm getInst] }
        }
        if {$feed_buffer eq "" || ![string match sg13g2_buf_* [[$feed_buffer getMaster] getName]]} continue
        set input [$feed_buffer findITerm A]
        set input_time [clock_arrival $input]
        if {$input_time eq ""} { error "no clock reaches [$feed_buffer getName]" }
        set wanted [expr {$input_time - $error}]
        lassign [$feed_buffer getLocation] feed_x feed_y
        set best ""
        set best_cost [expr {abs($error)}]
        set own [[$feed_buffer findITerm X] getNet]
        foreach entry $open_nets {
            lassign $entry net time x y
            if {$net eq $own || [llength [net_loads $net]] >= $grade_fanout} continue
            set distance [expr {double(abs($x - $feed_x) + abs($y - $feed_y)) / $dbu}]
            set cost [expr {abs($time - $wanted) + $distance / 2000.0}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best eq "" || $best eq [$input getNet]} continue
        set old [$input getNet]
        $input disconnect
        $input connect $best
        estimate_pin_nets $feed_buffer
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { estimate_pin_nets [$iterm getInst] }
        }
        puts [format "clock: moved the feed of %s (%.3f ns from the centre) from %s to %s" $name $error [$old getName] [$best getName]]
    }
}

# Remove the buffers left driving nothing
set removed 1
set count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [net_loads $output]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr count
        set removed 1
    }
}
puts "clock: removed $count buffers that drove nothing"

save_stage 4_2_size
