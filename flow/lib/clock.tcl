# Clock network queries

# Tell whether an instance ends the clock network: a register, a latch or a macro
proc clock_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]}]
}

# Tell whether an instance passes the clock on: a buffer, an inverter or a clock gate
proc clock_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_*lgcp* $name]}]
}

# Return the nets of the clock network that a port drives, from the port down to the leaves
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set nets {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_sink $inst] || ![clock_repeater $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

# Return the late rising clock arrival at a pin in ns
proc clock_arrival {iterm} {
    set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

# Return the tree nets that no clock gate drives, from the port down
proc ungated_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_sink $inst] || ![clock_repeater $inst]} continue
            if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

# Tell whether a clock net lies above the leaf level, reaching no register, latch or macro
proc above_leaf_level {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_sink [$iterm getInst]]} { return 0 }
    }
    return 1
}

# Return the clock nets above the leaf level of both clocks
proc trunk_nets {} {
    set trunks {}
    foreach port {clk_core clk_pose} {
        foreach net [clock_network $port] {
            if {[above_leaf_level $net]} { lappend trunks $net }
        }
    }
    return $trunks
}

# Allow pin access within 3.0 um of the pin's box
# A Metal3 jog over three taken Metal4 tracks to a track with free neighbours, as a double-spaced trunk needs, ends
# 2.55 um beyond the pin with its via landing. The figure is the trunk repair's Metal3 window, so that access kept
# within a pin's own window passes.
set trunk_access_reach 3.0

# Return the metal boxes of a via about its origin, each as a routing level and a box
proc trunk_via_boxes {via} {
    global trunk_via_cache
    if {![info exists trunk_via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level == 0} continue
            lappend boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set trunk_via_cache($via) $boxes
    }
    return $trunk_via_cache($via)
}

# Return the patches of a routed wire, each as a layer and a box
# The path iterator leaves out the small rectangles that the router adds for minimum area, so a held net
# without them let other wires come too close. They are read from the wire's own encoding: a rectangle holds
# its four offsets from the current point in the data of its opcode and the three after it.
proc wire_patches {wire} {
    set patches {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign $point x y
            lappend patches [list [$decoder getLayer] [expr {$x + [$wire getData $index]}] \
                [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $patches
}

# Return the shapes of a net below a routing level, from its routed wire, its patches and its special wires
# Each shape is a flag, set for a via that climbs to that level, and a list of boxes, each as a routing level
# and a box.
proc trunk_lower_shapes {net top} {
    set shapes {}
    set vias {}

    # Read the routed wire
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lappend vias [list $via [$point getX] [$point getY]]
                    continue
                }
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < $top} {
                    lappend shapes [list 0 [list [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $path_shape

        # Read the patches, which the path iterator leaves out
        foreach patch [wire_patches $wire] {
            lassign $patch layer x_min y_min x_max y_max
            set level [$layer getRoutingLevel]
            if {$level > 0 && $level < $top} {
                lappend shapes [list 0 [list [list $level $x_min $y_min $x_max $y_max]]]
            }
        }
    }

    # Read the special wires
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                lassign [$sbox getViaXY] x y
                lappend vias [list $via $x $y]
                continue
            }
            set level [[$sbox getTechLayer] getRoutingLevel]
            if {$level < $top} {
                lappend shapes [list 0 [list [list $level [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]]
            }
        }
    }

    # Place the via landings
    foreach entry $vias {
        lassign $entry via x y
        set boxes {}
        set up 0
        foreach box [trunk_via_boxes $via] {
            lassign $box level x_min y_min x_max y_max
            if {$level >= $top} {
                set up 1
                continue
            }
            lappend boxes [list $level [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
        }
        if {[llength $boxes]} { lappend shapes [list $up $boxes] }
    }
    return $shapes
}

# Tell whether two lists of boxes overlap or abut on one routing level
proc trunk_boxes_touch {boxes others} {
    foreach box $boxes {
        lassign $box level x_min y_min x_max y_max
        foreach other $others {
            lassign $other other_level other_x_min other_y_min other_x_max other_y_max
            if {$level == $other_level && $x_min <= $other_x_max && $other_x_min <= $x_max &&
                $y_min <= $other_y_max && $other_y_min <= $y_max} { return 1 }
        }
    }
    return 0
}

# Return the pins of a net, each as a name, its box and its shapes below a routing level
proc trunk_pin_shapes {net top} {
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set level [$layer getRoutingLevel]
            if {$level == 0 || $level >= $top} continue
            lappend shapes [list $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set box [$iterm getBBox]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend pins [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $shapes]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level == 0 || $level >= $top} continue
                lappend shapes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $shapes]
    }
    return $pins
}

# Return the connected groups of a net's shapes below a routing level
# Each group is a dict: the indexes of the pins that it touches, whether a via takes it up to the level, and its
# boxes.
proc trunk_lower_groups {net top pins} {
    set shapes [trunk_lower_shapes $net $top]
    set count [llength $shapes]

    # Join touching shapes
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    for {set first 0} {$first < $count} {incr first} {
        set boxes [lindex $shapes $first 1]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {![trunk_boxes_touch $boxes [lindex $shapes $second 1]]} continue
            set root_first $first
            while {$parent($root_first) != $root_first} { set root_first $parent($root_first) }
            set root_second $second
            while {$parent($root_second) != $root_second} { set root_second $parent($root_second) }
            set parent($root_second) $root_first
        }
    }

    # Collect each group's boxes
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set root $index
        while {$parent($root) != $root} { set root $parent($root) }
        lassign [lindex $shapes $index] up boxes
        if {![dict exists $groups $root]} { dict set groups $root [dict create pins {} up 0 boxes {}] }
        if {$up} { dict set groups $root up 1 }
        dict set groups $root boxes [concat [dict get $groups $root boxes] $boxes]
    }

    # Find the pins that each group touches
    set result {}
    dict for {root group} $groups {
        set touched {}
        set pin_index 0
        foreach pin $pins {
            if {[trunk_boxes_touch [dict get $group boxes] [lindex $pin 2]]} { lappend touched $pin_index }
            incr pin_index
        }
        dict set group pins $touched
        lappend result $group
    }
    return $result
}

# Return the faults of a routed trunk below the trunk layers, each as a readable line
# A group of wires below the trunk layers may only be the access to one pin: it fails when it joins two pins,
# whatever its length, when it touches no pin, and when it reaches beyond the allowance from its pin.
proc trunk_faults {net} {
    global clock_layers trunk_access_reach
    set tech [ord::get_db_tech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lowest [$tech findLayer [lindex [split $clock_layers -] 0]]
    set top [$lowest getRoutingLevel]
    set allowance [expr {round($trunk_access_reach * $dbu)}]
    set pins [trunk_pin_shapes $net $top]
    set faults {}
    foreach group [trunk_lower_groups $net $top $pins] {
        set boxes [dict get $group boxes]
        set layers {}
        foreach level [lsort -integer -unique [lmap box $boxes {lindex $box 0}]] {
            lappend layers [[$tech findRoutingLayer $level] getName]
        }
        set touched [dict get $group pins]

        # Judge a group that joins pins
        if {[llength $touched] > 1} {
            set names [lmap pin $touched {lindex $pins $pin 0}]
            set count [expr {[llength $touched] == 2 ? "two" : [llength $touched]}]
            lappend faults "joins $count pins on $layers ([join $names {, }])"
            continue
        }

        # Judge a group that touches no pin
        if {![llength $touched]} {
            lassign [lindex $boxes 0] level x_min y_min
            lappend faults [format "runs below %s away from its pins on %s at (%.2f, %.2f) um" \
                [$lowest getName] $layers [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]]
            continue
        }

        # Measure how far the group reaches beyond its pin
        lassign [lindex $pins [lindex $touched 0]] name pin_box
        lassign $pin_box pin_x_min pin_y_min pin_x_max pin_y_max
        set reach 0
        set reach_level 0
        foreach box $boxes {
            lassign $box level x_min y_min x_max y_max
            set distance [expr {max($pin_x_min - $x_min, $x_max - $pin_x_max, $pin_y_min - $y_min, $y_max - $pin_y_max)}]
            if {$distance > $reach} {
                set reach $distance
                set reach_level $level
            }
        }
        if {$reach > $allowance} {
            lappend faults [format "reaches %.2f um beyond pin %s on %s, over the %.1f um of pin access" \
                [expr {double($reach) / $dbu}] $name [[$tech findRoutingLayer $reach_level] getName] $trunk_access_reach]
        }
    }
    return $faults
}
