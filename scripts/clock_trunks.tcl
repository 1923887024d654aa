# Clock trunk check
source flow/mlt_tracker/setup.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/routed.tcl
set failures 0

proc failed {message} {
    global failures
    puts "clock trunks: FAIL $message"
    incr failures
}

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "clock trunks: FAIL no database is open; run openroad -db DATABASE -exit scripts/clock_trunks.tcl"
    exit 1
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers [split $clock_layers -]

# Read the kit's minimum width and spacing of the trunk layers
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set min_width($name) [$layer getWidth]
    set min_spacing($name) [$layer getSpacing]
}

# Find the clock nets above the leaf level
set trunks [trunk_nets]
if {![llength $trunks]} {
    puts "clock trunks: FAIL no clock net above the leaf level; the database has no clock tree"
    exit 1
}

# Tell whether a box lies within a distance of one of a net's pins
proc near_pin {net box reach} {
    lassign $box x_min y_min x_max y_max
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    foreach pin $pins {
        if {$x_min <= [$pin xMax] + $reach && $x_max >= [$pin xMin] - $reach &&
            $y_min <= [$pin yMax] + $reach && $y_max >= [$pin yMin] - $reach} { return 1 }
    }
    return 0
}

# Decide what the database holds
set routed 0
set guided 0
foreach net $trunks {
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
    puts "clock trunks: reading the routed wires of [llength $trunks] clock nets above the leaf level"
    # A wire below Metal4 may only be the access to one pin, within 3.0 um of the pin's box (trunk_access_reach).
    # That covers the via stack and a Metal3 jog over three taken tracks, and it is the trunk repair's Metal3 window.
    puts "clock trunks: wires below [lindex $trunk_layers 0] judged as pin access within $trunk_access_reach um of one pin"
} elseif {$guided} {
    puts "clock trunks: reading the route guides and the non-default rule of [llength $trunks] clock nets above the leaf level"
    puts "clock trunks: note before detailed routing the width and spacing are those of the assigned rule, and the layers those of the guides; drawn widths, spacings and pin-access jogs are judged only on a routed database"
    # A guide off the trunk layers may only be the via stack in the routing cell of one of the net's pins.
    set reach [expr {round(60.0 * $dbu)}]
} else {
    puts "clock trunks: FAIL the clock nets are neither routed nor globally routed"
    exit 1
}

# List each trunk with its layers and width
foreach net $trunks {
    set name [$net getName]
    set lengths [dict create]
    set widths [dict create]
    set strays {}
    set shapes {}
    if {$routed} {
        if {[$net getWire] eq "NULL"} {
            failed "$name has no routed wire"
            continue
        }
        foreach segment [wire_segments [$net getWire]] {
            lappend shapes [list [lindex $segment 0] [lrange $segment 1 4]]
        }
    } else {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend shapes [list [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    foreach entry $shapes {
        lassign $entry layer box
        lassign $box x_min y_min x_max y_max
        set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
        if {$layer ni $trunk_layers} {
            if {!$routed && ($length > $reach || ![near_pin $net $box $reach])} { lappend strays $layer }
            continue
        }
        dict incr lengths $layer $length
        if {$routed} {
            set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
            if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} { dict set widths $layer $width }
        }
    }
    set rule [$net getNonDefaultRule]
    if {!$routed} {
        foreach layer $trunk_layers {
            if {$rule eq "NULL"} { dict set widths $layer 0; continue }
            set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
            if {$layer_rule eq "NULL"} { dict set widths $layer 0; continue }
            dict set widths $layer [$layer_rule getWidth]
            if {[$layer_rule getSpacing] < 2 * $min_spacing($layer)} {
                failed "$name rule spacing on $layer is [expr {double([$layer_rule getSpacing]) / $dbu}] um, below double"
            }
        }
    }
    set summary {}
    foreach layer [dict keys $lengths] {
        set width [dict get $widths $layer]
        lappend summary [format "%s %.1f um at %.2f um" $layer [expr {double([dict get $lengths $layer]) / $dbu}] [expr {double($width) / $dbu}]]
        if {$width < 2 * $min_width($layer)} {
            failed "$name on $layer is [expr {double($width) / $dbu}] um wide, below double the kit's [expr {double($min_width($layer)) / $dbu}] um"
        }
    }
    set rule_name [expr {$rule eq "NULL" ? "no rule" : "rule [$rule getName]"}]
    if {![llength $summary]} { set summary [list "nothing on $trunk_layers"] }
    puts "clock trunks: $name, $rule_name, [join $summary {, }]"
    if {[llength $strays]} {
        failed "$name runs on [lsort -unique $strays] away from its pins"
    }

    # Judge the wires below the trunk layers
    if {$routed} {
        if {[catch {trunk_faults $net} faults]} {
            failed "$name could not be judged: $faults"
            continue
        }
        foreach fault $faults { failed "$name $fault" }
    }
}

if {$failures} {
    puts "clock trunks: $failures failures"
    exit 1
}
puts "clock trunks: PASS, [llength $trunks] nets on $trunk_layers at double width or more"
