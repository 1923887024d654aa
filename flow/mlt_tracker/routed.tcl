# Routed wire queries

# Return the layer and box of each segment of a routed wire, vias left out
# The path iterator fills one shape object in place, so each segment is read before the next step.
proc wire_segments {wire} {
    set segments {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $segments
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
