# Tracker design and timing repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the stitched database with both corners
open_stage $build_dir/3_2_scan_stitch.odb $corners
set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the scan controls
free_scan_controls

# Remove placement buffers from the memory read data
# Timing-driven global placement buffers read data nets whose flop it left far from the memory. Read data must go
# straight from DOUT to its capture flop, so those buffers are removed and the flops are moved to the pins below.
set read_buffers {}
foreach memory [memory_instances] {
    foreach pin [read_data_pins $memory] {
        set queue [list [$pin getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach load [net_loads $net] {
                set inst [$load getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend read_buffers [$inst getName]
                    lappend queue [[$inst findITerm X] getNet]
                }
            }
        }
    }
}
puts "repair: [llength $read_buffers] buffers on memory read data"
if {[llength $read_buffers]} {
    remove_buffers {*}$read_buffers
}

# Open the channels
# The hard blockages kept global placement out of the memory channels; the capture flops and repair buffers may
# now be legalised there.
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    odb::dbBlockage_destroy $blockage
    incr opened
}
puts "repair: opened $opened memory channels"

# Move each capture flop to its read data pin
# The flop goes one halo beyond the memory's pin edge, at the pin's x; detailed placement legalises it there.
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach memory [memory_instances] {
    set box [$memory getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [read_data_pins $memory] {
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$pin_y < $centre_y} {
            set y [expr {[$box yMin] - $halo - $row_height}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
            set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        }
        set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
        foreach load [net_loads [$pin getNet]] {
            set flop [$load getInst]
            if {![[$flop getMaster] isSequential]} { error "[$memory getName] read data reaches [$flop getName], not a flop" }
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "repair: moved $moved capture flops to their memory pins"

# Share the tie cells
# The floorplan gave each tied pin a tie cell of its own. Loads of one polarity now share one, up to the kit's
# fanout limit and within tie_distance of the group's first load, so no tie net runs far. A memory's tied pins
# are grouped along its pin row and keep their tie cell in its channel, one row beyond the halo. The spare
# modules' ties were shared when they were placed and stay as they are.
proc tie_load_pin {tie} {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} { return "" }
    return [lindex $loads 0]
}

set tie_groups [dict create]
set single_ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} continue
    set load [tie_load_pin $inst]
    if {$load eq ""} continue
    incr single_ties
    lassign [$load getAvgXY] found x y
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
        dict lappend tie_groups [list $master [$load_inst getName]] [list $x $y $inst $load]
    } else {
        dict lappend tie_groups [list $master ""] [list $x $y $inst $load]
    }
}

# Group one polarity's loads
# Memory pins are taken in pin order. Logic loads are taken row by row from the south-west, and each group is
# the first free load with its nearest free neighbours within the distance, found through a grid of buckets.
proc tie_clusters {entries on_memory distance fanout} {
    global dbu
    set reach [expr {round($distance * $dbu)}]
    set clusters {}
    if {$on_memory} {
        set cluster {}
        foreach entry [lsort -integer -index 0 $entries] {
            if {[llength $cluster] == $fanout || ([llength $cluster] && [lindex $entry 0] - [lindex $cluster 0 0] > $reach)} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $entry
        }
        if {[llength $cluster]} { lappend clusters $cluster }
        return $clusters
    }
    set buckets [dict create]
    set index 0
    foreach entry $entries {
        dict lappend buckets [list [expr {[lindex $entry 0] / $reach}] [expr {[lindex $entry 1] / $reach}]] $index
        incr index
    }
    set free [lrepeat [llength $entries] 1]
    set order {}
    set index 0
    foreach entry $entries {
        lappend order [list [expr {[lindex $entry 1] / $reach}] [lindex $entry 0] $index]
        incr index
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
        set seed [lindex $item 2]
        if {![lindex $free $seed]} continue
        lassign [lindex $entries $seed] seed_x seed_y
        set near {}
        set column [expr {$seed_x / $reach}]
        set row [expr {$seed_y / $reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    if {$other == $seed || ![lindex $free $other]} continue
                    lassign [lindex $entries $other] x y
                    set gap [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$gap <= $reach} { lappend near [list $gap $other] }
                }
            }
        }
        set members [list $seed]
        foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 2}]] {
            lappend members [lindex $pair 1]
        }
        set cluster {}
        foreach member $members {
            lset free $member 0
            lappend cluster [lindex $entries $member]
        }
        lappend clusters $cluster
    }
    return $clusters
}

# Join each group on its first tie cell and place that cell
# A shared tie cell goes to the middle of its loads; detailed placement legalises it there.
set kept_ties 0
set longest 0
dict for {key entries} $tie_groups {
    lassign $key master memory_name
    set on_memory [expr {$memory_name ne ""}]
    foreach cluster [tie_clusters $entries $on_memory $tie_distance $grade_fanout] {
        set tie [lindex $cluster 0 2]
        set net [[lindex $cluster 0 3] getNet]
        set sum_x 0
        set sum_y 0
        foreach entry $cluster {
            lassign $entry x y inst load
            incr sum_x $x
            incr sum_y $y
            if {$inst eq $tie} continue
            set old_net [$load getNet]
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        foreach entry $cluster {
            set longest [expr {max($longest, abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y))}]
        }
        if {$on_memory} {
            set box [[$block findInst $memory_name] getBBox]
            if {$y < ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr kept_ties
    }
}
puts [format "repair: %d tied pins now share %d tie cells, the farthest load %.1f um from its cell" \
    $single_ties $kept_ties [expr {double($longest) / $dbu}]]

# Keep the read data nets out of buffering
set read_nets [get_nets -of_objects [get_pins *.u_ram/A_DOUT*]]
set_dont_touch $read_nets
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Drive each memory channel from its mouth
split_memory_inputs $macro_channel $macro_halo sg13g2_buf_4
estimate_parasitics -placement

# Repair slew, capacitance and fanout at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Repair setup at both corners
repair_timing -setup -setup_margin 0.0 -repair_tns 100
if {[remove_buffer_chains]} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}
report_worst_slack -max
report_tns -max
report_design_area

# Release the read data nets for later stages
unset_dont_touch $read_nets

# Connect the supplies of new cells
global_connect
save_stage 3_3_repair
