# Same-net notch fill

# Write the spacing and width of each routing level, and every shape on those levels by owner
# A signal net is written as its id. Supply nets and the cells that have shapes above Metal1 are written
# with a leading minus, so that they are only kept clear of. A cell counts as its whole outline there.
proc notch_write_shapes {levels rules_file shapes_file} {
    set tech [ord::get_db_tech]
    set rules [open $rules_file w]
    foreach level $levels {
        set layer [$tech findRoutingLayer $level]
        puts $rules "$level [$layer getSpacing] [$layer getWidth]"
    }
    close $rules

    set block [ord::get_db_block]
    set out [open $shapes_file w]
    foreach net [$block getNets] {
        set owner [expr {[$net isSpecial] ? "-[$net getId]" : [$net getId]}]
        foreach shape [trunk_lower_shapes $net 99] {
            foreach box [lindex $shape 1] {
                if {[lindex $box 0] in $levels} { puts $out "$owner $box" }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists master_levels($master)]} {
            set used {}
            foreach box [$master getObstructions] { lappend used [[$box getTechLayer] getRoutingLevel] }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { lappend used [[$box getTechLayer] getRoutingLevel] }
                }
            }
            set master_levels($master) [lsort -unique $used]
        }
        set bbox [$inst getBBox]
        foreach level $master_levels($master) {
            if {$level in $levels} {
                puts $out "-i[$inst getId] $level [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
            }
        }
    }
    close $out
}

# Add a box to a routed net as a patch of its wire
proc notch_add_patch {net level x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set temporary [odb::dbNet_create $block notch_fill_patch]
    set wire [odb::dbWire_create $temporary]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x_min - $x}] [expr {$y_min - $y}] [expr {$x_max - $x}] [expr {$y_max - $y}]
    $encoder end
    [$net getWire] append $wire
    odb::dbNet_destroy $temporary
}
