# Clock trunk repair

# Return the access window of each pin of the given trunks on one layer
# A window reaches a distance beyond its pin's box. Where two pins of one net would share a window, each window
# stops short of the line halfway between the pins, so that no wire in the windows can join the two pins below
# Metal4.
proc pin_windows {trunks reach gap} {
    set windows {}
    foreach net $trunks {
        set boxes {}
        foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        set pins {}
        set net_windows {}
        foreach box $boxes {
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pins $pin
            lassign $pin x_min y_min x_max y_max
            lappend net_windows [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] \
                [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
        }
        set count [llength $pins]
        for {set i 0} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $net_windows $i] a_x0 a_y0 a_x1 a_y1
                lassign [lindex $net_windows $j] b_x0 b_y0 b_x1 b_y1
                if {$a_x0 > $b_x1 + $gap || $b_x0 > $a_x1 + $gap || $a_y0 > $b_y1 + $gap || $b_y0 > $a_y1 + $gap} continue
                lassign [lindex $pins $i] p_x0 p_y0 p_x1 p_y1
                lassign [lindex $pins $j] q_x0 q_y0 q_x1 q_y1
                set dx [expr {max($p_x0, $q_x0) - min($p_x1, $q_x1)}]
                set dy [expr {max($p_y0, $q_y0) - min($p_y1, $q_y1)}]
                if {$dx >= $dy} {
                    if {$p_x1 <= $q_x0} {
                        set middle [expr {($p_x1 + $q_x0) / 2}]
                        set a_x1 [expr {min($a_x1, max($p_x1, $middle - $gap / 2))}]
                        set b_x0 [expr {max($b_x0, min($q_x0, $middle + $gap / 2))}]
                    } else {
                        set middle [expr {($q_x1 + $p_x0) / 2}]
                        set b_x1 [expr {min($b_x1, max($q_x1, $middle - $gap / 2))}]
                        set a_x0 [expr {max($a_x0, min($p_x0, $middle + $gap / 2))}]
                    }
                } else {
                    if {$p_y1 <= $q_y0} {
                        set middle [expr {($p_y1 + $q_y0) / 2}]
                        set a_y1 [expr {min($a_y1, max($p_y1, $middle - $gap / 2))}]
                        set b_y0 [expr {max($b_y0, min($q_y0, $middle + $gap / 2))}]
                    } else {
                        set middle [expr {($q_y1 + $p_y0) / 2}]
                        set b_y1 [expr {min($b_y1, max($q_y1, $middle - $gap / 2))}]
                        set a_y0 [expr {max($a_y0, min($p_y0, $middle + $gap / 2))}]
                    }
                }
                lset net_windows $i [list $a_x0 $a_y0 $a_x1 $a_y1]
                lset net_windows $j [list $b_x0 $b_y0 $b_x1 $b_y1]
            }
        }
        lappend windows {*}$net_windows
    }
    return $windows
}

# Return a set of trunks whose pin windows lie apart
# A trunk routed beside the open window of another trunk's pin can run through it, beyond its own pins'
# reach, or join two of its pins through it. Trunks are therefore taken in turn, and one whose windows come
# within a gap of those already taken waits for a later round.
proc separate_trunks {trunks reach gap} {
    set taken {}
    set chosen {}
    foreach net $trunks {
        set windows [pin_windows [list $net] $reach 0]
        set clear 1
        foreach window $windows {
            lassign $window x_min y_min x_max y_max
            foreach other $taken {
                lassign $other other_x_min other_y_min other_x_max other_y_max
                if {$x_min <= $other_x_max + $gap && $other_x_min <= $x_max + $gap &&
                    $y_min <= $other_y_max + $gap && $other_y_min <= $y_max + $gap} {
                    set clear 0
                    break
                }
            }
            if {!$clear} break
        }
        if {!$clear} continue
        lappend chosen $net
        lappend taken {*}$windows
    }
    return $chosen
}

# Bar Metal2 and Metal3 away from the trunk pins
# Even alone, the router joins two trunk pins a few microns apart on Metal2 or Metal3, which costs it fewer
# vias than the climb to Metal5. Those layers are therefore barred by obstructions everywhere but in a window
# round each pin of the given trunks. On Metal3 a window reaches 3.0 um beyond its pin, the trunk rule's
# allowance. On Metal2 it reaches 1.2 um, enough for the via landing, a jog to the next Metal3 track and the
# spacing to the barred area, because a trunk's Metal2 wire over a neighbouring pin could take that pin's
# access from a signal that is routed again later. The barred area is cut into strips at every window edge, so
# that no window opens more than its own box. A trunk that failed again after a round gets Metal3 windows of
# 1.5 um only, because within 3.0 um the router also jogs it between Metal4 tracks on Metal3, away from the pin.
# Returns the obstructions.
proc bar_lower_layers {trunks {narrow {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round(0.3 * $dbu)}]
    set die [$block getDieArea]
    set obstructions {}
    set wide {}
    foreach net $trunks {
        if {$net ni $narrow} { lappend wide $net }
    }
    foreach {layer_name reach_um narrow_um} {Metal2 1.2 1.2 Metal3 3.0 1.5} {
        set layer [$tech findLayer $layer_name]
        set windows [concat [pin_windows $wide [expr {round($reach_um * $dbu)}] $gap] \
            [pin_windows $narrow [expr {round($narrow_um * $dbu)}] $gap]]
        set windows [lsort -integer -index 1 $windows]
        set edges [list [$die yMin] [$die yMax]]
        foreach window $windows {
            lassign $window x_min y_min x_max y_max
            lappend edges [expr {max([$die yMin], min([$die yMax], $y_min))}] [expr {max([$die yMin], min([$die yMax], $y_max))}]
        }
        set edges [lsort -integer -unique $edges]
        set windows [lsort -integer -index 1 $windows]
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            set bottom [lindex $edges $index]
            set top [lindex $edges [expr {$index + 1}]]
            set open {}
            foreach window $windows {
                lassign $window x_min y_min x_max y_max
                if {$y_min >= $top} break
                if {$y_max > $bottom} { lappend open [list $x_min $x_max] }
            }
            set x [$die xMin]
            foreach interval [lsort -integer -index 0 $open] {
                lassign $interval x_min x_max
                if {$x_min > $x} { lappend obstructions [odb::dbObstruction_create $block $layer $x $bottom $x_min $top] }
                set x [expr {max($x, $x_max)}]
            }
            if {$x < [$die xMax]} {
                lappend obstructions [odb::dbObstruction_create $block $layer $x $bottom [$die xMax] $top]
            }
        }
    }
    puts "trunks: [llength $obstructions] obstructions bar Metal2 and Metal3 outside the pin windows of [llength $trunks] trunks"
    return $obstructions
}

# Clear the router's pin access
# A database that the router has saved keeps its pin access. A route in a later session that hides other nets
# then finishes only to stop in its write-back (a segmentation fault in dbITerm::setAccessPoint), so the pin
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

# Return a via's shapes relative to its origin, each as a layer and a box
proc via_shapes {via} {
    global via_shape_cache
    set name $via
    if {![info exists via_shape_cache($name)]} {
        set shapes {}
        foreach box [$via getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set via_shape_cache($name) $shapes
    }
    return $via_shape_cache($name)
}

# Tell whether a box meets one of a list of boxes
proc inside_any {boxes x_min y_min x_max y_max} {
    foreach box $boxes {
        lassign $box other_x_min other_y_min other_x_max other_y_max
        if {$x_min < $other_x_max && $other_x_min < $x_max && $y_min < $other_y_max && $other_y_min < $y_max} { return 1 }
    }
    return 0
}

# Hold routed nets as fixed shapes
# A held net becomes a special net whose shapes the router keeps clear of. Each via is held as a rectangle on
# each of its layers, because the router reads a special net's via without its metal enclosures and lets other
# wires cross them. A net with a non-default rule is widened on the rule's layers by the rule's extra spacing.
# The routed wire and the guides are set aside meanwhile, because the router stops on a special net that keeps
# its guides (DRT-0218). Shapes inside a free region, on that region's layers, are not held, so that a trunk
# can climb through them, and the nets that own them are routed again later. Each free region is a list of
# layer names and a list of boxes. Returns the held nets with their wires and guides.
proc hold_nets {nets {free_regions {}}} {
    set held {}
    set shapes 0
    set freed 0
    set iterator [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        set margins [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator getNextPath $wire_path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set point [odb::dbWirePathShape_point_get $path_shape]
                        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                        set x [$point getX]
                        set y [$point getY]
                        set boxes {}
                        foreach via_box [via_shapes $via] {
                            lassign $via_box layer x_min y_min x_max y_max
                            lappend boxes [list $layer [expr {$x + $x_min}] [expr {$y + $y_min}] \
                                [expr {$x + $x_max}] [expr {$y + $y_max}]]
                        }
                    } else {
                        set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                    }
                    foreach box $boxes {
                        lassign $box layer x_min y_min x_max y_max
                        set free 0
                        foreach region $free_regions {
                            lassign $region free_layers free_boxes
                            if {[$layer getName] in $free_layers && [inside_any $free_boxes $x_min $y_min $x_max $y_max]} {
                                set free 1
                                break
                            }
                        }
                        if {$free} {
                            incr freed
                            continue
                        }
                        if {![dict exists $margins $layer]} {
                            set margin 0
                            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                                set margin [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
                            }
                            dict set margins $layer $margin
                        }
                        set margin [dict get $margins $layer]
                        odb::dbSBox_create $swire $layer [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                            [expr {$x_max + $margin}] [expr {$y_max + $margin}] NONE
                        incr shapes
                    }
                }
            }
            foreach patch [wire_patches $wire] {
                lassign $patch layer x_min y_min x_max y_max
                odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
                incr shapes
            }
            $wire detach
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    puts "trunks: [llength $held] nets held as $shapes fixed shapes, $freed shapes left free"
    return $held
}

# Give the held nets back their wires and guides
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire guides
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {$wire ne "NULL"} { $wire attach $net }
        foreach guide $guides {
            lassign $guide layer via_layer x_min y_min x_max y_max congested jumper connected
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $connected
        }
    }
    puts "trunks: [llength $held] nets released"
}
