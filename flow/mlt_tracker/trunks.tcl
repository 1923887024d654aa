# Clock trunk routing

# Return the clock nets above the leaf level
proc trunk_nets {} {
    set trunks {}
    foreach port {clk_core clk_pose} {
        foreach net [clock_network $port] {
            if {[above_leaf_level $net]} { lappend trunks $net }
        }
    }
    return $trunks
}

# Bar Metal2 and Metal3 away from the trunk pins
# Even alone, the router joins two trunk pins a few tens of microns apart on Metal2 or Metal3, which costs it
# fewer vias than the climb to Metal5. Those layers are therefore barred by obstructions everywhere but in a
# window round each trunk pin, cut in horizontal bands. On Metal3 a window reaches 3 um beyond its pin. On Metal2
# it reaches only 0.6 um, enough for the via landing, because a trunk's Metal2 wire over a neighbouring pin took
# that pin's only access and left shorts that the later signal route could not clear. Where the windows of a
# cluster of clock gates join, a trunk can still run along them, so such a trunk is routed again with only its
# own windows open. Returns the obstructions.
proc bar_lower_layers {trunks} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(1.26 * $dbu)}]
    set die [$block getDieArea]
    set obstructions {}
    foreach {layer_name reach_um} {Metal2 0.6 Metal3 3.0} {
        set layer [$tech findLayer $layer_name]
        set reach [expr {round($reach_um * $dbu)}]
        set windows {}
        foreach net $trunks {
            set boxes {}
            foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
            foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
            foreach box $boxes {
                lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y $band} {
            set top [expr {min($y + $band, [$die yMax])}]
            set open {}
            foreach window $windows {
                lassign $window x_min y_min x_max y_max
                if {$y_min < $top && $y_max > $y} { lappend open [list $x_min $x_max] }
            }
            set x [$die xMin]
            foreach interval [lsort -integer -index 0 $open] {
                lassign $interval x_min x_max
                if {$x_min > $x} { lappend obstructions [odb::dbObstruction_create $block $layer $x $y $x_min $top] }
                set x [expr {max($x, $x_max)}]
            }
            if {$x < [$die xMax]} {
                lappend obstructions [odb::dbObstruction_create $block $layer $x $y [$die xMax] $top]
            }
        }
    }
    puts "trunks: [llength $obstructions] obstructions bar Metal2 and Metal3 outside the pin windows of [llength $trunks] trunks"
    return $obstructions
}

# Clear the router's pin access
# A database that the router has saved keeps its pin access. A route in a later session that hides other nets
# then finished only to stop in its write-back (a segmentation fault in dbITerm::setAccessPoint), so the pin
# access is cleared and computed afresh.
proc clear_pin_access {} {
    set block [ord::get_db_block]
    set slots 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [$inst getMaster] 1
        $inst setPinAccessIdx -1
    }
    dict for {master unused} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
            }
        }
    }
    set points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr points
    }
    puts "trunks: pin access of [dict size $masters] masters in $slots slots cleared, $points block access points removed"
}

# Route the trunks alone
# Routed with the signals, the router joins nearby trunk pins on Metal2 or Metal3 wherever signal wires crowd
# Metal4 near a pin. Alone, each trunk follows its Metal4 and Metal5 guides. Every other net is hidden from the
# router meanwhile, as a special net without guides, and then given its guides back. Given a list of routed
# trunks, only those are routed again, with only their own pins opening the lower layers, while the other
# trunks are held.
proc route_trunks_alone {report {again {}}} {
    set block [ord::get_db_block]
    set trunk_list [trunk_nets]
    set route_list [expr {[llength $again] ? $again : $trunk_list}]
    set trunks [dict create]
    foreach net $trunk_list { dict set trunks [$net getName] 1 }
    set hidden [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $trunks [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set hidden $net $guides
        $net clearGuides
        $net setSpecial
    }
    set held [dict create]
    if {[llength $again]} {
        set pins [dict create]
        foreach net $trunk_list {
            if {$net ni $again} { dict set pins $net [llength [$net getITerms]] }
        }
        set held [hold_trunks $pins]
        foreach net $again { odb::dbWire_destroy [$net getWire] }
    }
    clear_pin_access
    set obstructions [bar_lower_layers $route_list]
    puts "trunks: routing [llength $route_list] clock nets above the leaf level alone"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} { error "trunks: $violations violations remain after the trunk route" }
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    release_trunks $held
    dict for {net guides} $hidden {
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer x_min y_min x_max y_max congested jumper connected
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $connected
        }
    }
    puts "trunks: [dict size $hidden] other nets given back their guides"
}

# Return the routed trunks that run below Metal4 beyond pin access
# Pin access climbs from a Metal1 pin to Metal4 within two routing cells (14.4 um) of the pin.
proc stray_trunks {} {
    set block [ord::get_db_block]
    set reach [expr {round(14.4 * [$block getDbUnitsPerMicron])}]
    set strays {}
    foreach net [trunk_nets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
        foreach segment [wire_segments [$net getWire]] {
            lassign $segment layer x_min y_min x_max y_max
            if {$layer in {Metal4 Metal5}} continue
            set near 0
            foreach pin $pins {
                if {$x_min <= [$pin xMax] + $reach && $x_max >= [$pin xMin] - $reach &&
                    $y_min <= [$pin yMax] + $reach && $y_max >= [$pin yMin] - $reach} { set near 1 }
            }
            if {!$near || max($x_max - $x_min, $y_max - $y_min) > $reach} {
                lappend strays $net
                break
            }
        }
    }
    return $strays
}

# Return the pin count of each trunk
proc trunk_pins {} {
    set pins [dict create]
    foreach net [trunk_nets] { dict set pins $net [llength [$net getITerms]] }
    return $pins
}

# Hold the routed trunks as fixed shapes
# Each trunk becomes a special net whose shapes the router keeps clear of, so that no later route can move it off
# Metal4 and Metal5. Its rule's wider spacing is held by widening the shapes on the rule's layers by the
# difference to the layer's own spacing. The routed wire is set aside meanwhile. A trunk that has gained a pin
# since it was routed, such as an antenna diode, is left to the router. Returns the held nets and wires.
proc hold_trunks {pins} {
    set held [dict create]
    dict for {net count} $pins {
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "trunks: [$net getName] has no routed wire to hold" }
        if {[llength [$net getITerms]] != $count} {
            puts "trunks: [$net getName] gained a pin since its route; the router takes it"
            continue
        }
        set rule [$net getNonDefaultRule]
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::new_dbWirePathItr]
        set wire_path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $wire_path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    continue
                }
                set layer [$shape getTechLayer]
                set margin 0
                if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                    set margin [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
                }
                odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
            }
        }
        # A special net keeps no guides, or the router stops on them.
        $wire detach
        $net clearGuides
        $net setSpecial
        dict set held $net $wire
    }
    puts "trunks: [dict size $held] trunk nets held"
    return $held
}

# Give the held trunks back their routed wires
proc release_trunks {held} {
    dict for {net wire} $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
    puts "trunks: [dict size $held] trunk nets released"
}
