# Spare cell modules

# Return a module's cells and the cell names that receive each tie
# A module is laid out in three rows from its south-west corner: the two flops, then the gates and diodes, then
# the tie cells. Returns {name master x_offset row} for each cell.
proc spare_layout {} {
    global spare_module_cells
    set layout {}
    set x_by_row {0 0 0}
    foreach {name master} $spare_module_cells {
        set row [expr {[string match *sdf* $master] ? 0 : 1}]
        set width [[[ord::get_db] findMaster $master] getWidth]
        lappend layout [list $name $master [lindex $x_by_row $row] $row]
        lset x_by_row $row [expr {[lindex $x_by_row $row] + $width}]
    }
    return $layout
}

# Return the Manhattan distance from a point to the nearest module, in dbu
proc spare_reach {x y modules} {
    set best ""
    foreach module $modules {
        lassign $module name mx my
        set gap [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    return $best
}

# Tell whether a point lies on a memory or its halo
proc spare_on_memory {x y} {
    global spare_memory_boxes
    foreach box $spare_memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Move a point off the memories to the nearest free edge, and inside the core
proc spare_free_point {x y} {
    global spare_memory_boxes spare_area
    lassign $spare_area ax0 ay0 ax1 ay1
    set x [expr {min(max($x, $ax0), $ax1)}]
    set y [expr {min(max($y, $ay0), $ay1)}]
    foreach box $spare_memory_boxes {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        set best ""
        foreach {candidate_x candidate_y} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            if {$candidate_x < $ax0 || $candidate_x > $ax1 || $candidate_y < $ay0 || $candidate_y > $ay1} continue
            set gap [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $candidate_x $candidate_y] }
        }
        lassign $best gap x y
    }
    return [list $x $y]
}

# Place the spare modules and tie their inputs
# Module centres come from a staggered lattice whose diamonds of spare_lattice_reach tile the core, then one
# module on each memory channel's centre line for every spare_channel_span of its length, one at the middle of
# each listed control unit, and last the fewest that bring every point of the core within reach.
proc insert_spares {} {
    global spare_module_cells spare_row_pitch spare_module_pitch spare_lattice_reach spare_channel_span
    global spare_lattice_origin spare_units spare_memory_boxes spare_area tie_low tie_high tie_distance grade_fanout macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [expr {round(3.78 * $dbu)}]
    set site_width [expr {round(0.48 * $dbu)}]

    # Find the memories and their channels
    set layout [spare_layout]
    set module_width 0
    foreach cell $layout {
        lassign $cell name master offset row
        set module_width [expr {max($module_width, $offset + [[[ord::get_db] findMaster $master] getWidth])}]
    }
    set module_height [expr {3 * $row_height}]
    set halo [expr {round($macro_halo * $dbu)}]
    set spare_memory_boxes {}
    set memories {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend memories $inst
        lappend spare_memory_boxes [list [expr {[$box xMin] - $halo - $module_width / 2}] [expr {[$box yMin] - $halo - $module_height / 2}] \
            [expr {[$box xMax] + $halo + $module_width / 2}] [expr {[$box yMax] + $halo + $module_height / 2}]]
    }
    set spare_area [list [expr {[$core xMin] + $module_width / 2}] [expr {[$core yMin] + $module_height / 2}] \
        [expr {[$core xMax] - $module_width / 2}] [expr {[$core yMax] - $module_height / 2}]]
    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Lay the lattice over the core
    # Rows run from just below the core's south edge to beyond its north edge, and every other row is offset by
    # half the module pitch. A point beyond the core moves onto its edge, and a point on a memory is left out.
    set modules {}
    set row_pitch [expr {round($spare_row_pitch * $dbu)}]
    set pitch [expr {round($spare_module_pitch * $dbu)}]
    lassign $spare_lattice_origin origin_x origin_y
    lassign $spare_area ax0 ay0 ax1 ay1
    set row 0
    for {set y [expr {[$core yMin] + round($origin_y * $dbu)}]} {$y < [$core yMax] + $row_pitch} {incr y $row_pitch} {
        set column 0
        set start [expr {[$core xMin] + round($origin_x * $dbu) + ($row % 2) * $pitch / 2}]
        for {set x $start} {$x < [$core xMax] + $pitch / 2} {incr x $pitch} {
            set free_x [expr {min(max($x, $ax0), $ax1)}]
            set free_y [expr {min(max($y, $ay0), $ay1)}]
            if {![spare_on_memory $free_x $free_y]} { lappend modules [list r${row}c$column $free_x $free_y] }
            incr column
        }
        incr row
    }
    set lattice_count [llength $modules]

    # Add modules on the channels' centre lines
    set index 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set count [expr {int(ceil(double($x1 - $x0) / ($spare_channel_span * $dbu)))}]
        for {set k 0} {$k < $count} {incr k} {
            set x [expr {$x0 + ($x1 - $x0) * (2 * $k + 1) / (2 * $count)}]
            lappend modules [list channel${index}_$k $x [expr {($y0 + $y1) / 2}]]
        }
        incr index
    }

    # Add one module at the middle of each control unit's registers
    foreach {unit prefix} $spare_units {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match $prefix.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {!$count} { error "spares: the unit $unit ($prefix) has no registers" }
        lassign [spare_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
        lappend modules [list $unit $x $y]
    }

    # Cover what the lattice leaves out of reach
    # Every point of the core off the memories is sampled on a 10 um grid. While a sample is out of reach, a module
    # is added at the point within reach of the first such sample that reaches the most of them.
    set reach [expr {round($spare_lattice_reach * $dbu)}]
    set step [expr {round(10.0 * $dbu)}]
    set outside {}
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
        for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
            if {[spare_on_memory $x $y]} continue
            if {[spare_reach $x $y $modules] > $reach} { lappend outside [list $x $y] }
        }
    }

    # Sample every register where global placement put it, too
    # The grid leaves out the memories' halos, and global placement can put a register there.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_*df* $master] && ![regexp {^sg13g2_dl[hl]} $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[spare_reach $x $y $modules] > $reach} { lappend outside [list $x $y] }
    }
    set filled 0
    set candidate_step [expr {2 * $step}]
    while {[llength $outside]} {
        lassign [lindex $outside 0] first_x first_y
        set best {}
        for {set dx -$reach} {$dx <= $reach} {incr dx $candidate_step} {
            for {set dy -$reach} {$dy <= $reach} {incr dy $candidate_step} {
                if {abs($dx) + abs($dy) > $reach} continue
                set x [expr {$first_x + $dx}]
                set y [expr {$first_y + $dy}]
                if {$x < $ax0 || $x > $ax1 || $y < $ay0 || $y > $ay1 || [spare_on_memory $x $y]} continue
                set count 0
                foreach sample $outside {
                    if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} { incr count }
                }
                if {![llength $best] || $count > [lindex $best 0]} { set best [list $count $x $y] }
            }
        }
        if {![llength $best]} { error "spares: no free point reaches ($first_x, $first_y)" }
        lassign $best count x y
        lappend modules [list fill$filled $x $y]
        incr filled
        set left {}
        foreach sample $outside {
            if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) > $reach} { lappend left $sample }
        }
        set outside $left
    }
    puts "spares: [llength $modules] modules, $lattice_count on the lattice, [expr {[llength $modules] - $lattice_count - $filled}] on the channels and control units, $filled to fill"

    # Create each module's cells
    set spare_area_um2 0.0
    set tie_area_um2 0.0
    set gates {}
    set ties 0
    foreach module $modules {
        lassign $module module_name centre_x centre_y
        set origin_x [expr {[$core xMin] + (($centre_x - $module_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set origin_y [expr {[$core yMin] + (($centre_y - $module_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set low_pins {}
        set high_pins {}
        set module_ties 0
        foreach cell $layout {
            lassign $cell name master offset row
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${module_name}_$name]
            $inst setLocation [expr {$origin_x + $offset}] [expr {$origin_y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            set spare_area_um2 [expr {$spare_area_um2 + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
            if {![string match *sdf* $master]} { lappend gates $inst }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match *antenna* $master]} continue
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }

        # Tie the inputs in groups within the fanout limit
        # Pins are taken in row order, so each group lies along one or two rows, and its tie cell goes in the
        # third row below the group's middle.
        foreach {pins tie} [list $low_pins $tie_low $high_pins $tie_high] {
            lassign $tie master port
            for {set first 0} {$first < [llength $pins]} {incr first $grade_fanout} {
                set group [lrange $pins $first [expr {$first + $grade_fanout - 1}]]
                set sum_x 0
                foreach pin $group {
                    incr sum_x [lindex [$pin getAvgXY] 1]
                }
                set tie_x [expr {[$core xMin] + (($sum_x / [llength $group] - [$core xMin]) / $site_width) * $site_width}]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${module_name}_tie$module_ties]
                $inst setLocation $tie_x [expr {$origin_y + 2 * $row_height}]
                $inst setPlacementStatus PLACED
                set tie_area_um2 [expr {$tie_area_um2 + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
                set net [odb::dbNet_create $block spare_${module_name}_tie${module_ties}_net]
                [$inst findITerm $port] connect $net
                lassign [[$inst findITerm $port] getAvgXY] found tie_pin_x tie_pin_y
                foreach pin $group {
                    $pin connect $net
                    lassign [$pin getAvgXY] found pin_x pin_y
                    if {abs($pin_x - $tie_pin_x) + abs($pin_y - $tie_pin_y) > $tie_distance * $dbu} {
                        error "spares: [[$pin getInst] getName] is over $tie_distance um from its tie cell"
                    }
                }
                incr ties
                incr module_ties
            }
        }
    }
    puts [format "spares: %d cells of %.0f um2, and %d tie cells of %.0f um2" \
        [expr {[llength $modules] * [llength $layout]}] $spare_area_um2 $ties $tie_area_um2]

    # Connect the supplies, then protect the gates and diodes
    # OpenDB refuses to reconnect a dont_touch cell and global_connect skips one, so dont_touch comes last. The
    # flops stay free, because a dont_touch flop stops the tree builder; the flow's own steps skip them by name.
    global_connect
    foreach inst $gates {
        $inst setDoNotTouch 1
    }

    # Report the reach of every register
    set worst 0
    set worst_name ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set gap [spare_reach $x $y $modules]
        if {$gap > $worst} {
            set worst $gap
            set worst_name [$inst getName]
        }
    }
    puts [format "spares: the farthest register from a module is %s at %.1f um, before legalisation" $worst_name [expr {double($worst) / $dbu}]]
    return [llength $modules]
}
