# Floorplan and scan check
source flow/mlt_tracker/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
set failures 0

proc failed {message} {
    global failures
    puts "floorplan check: FAIL $message"
    incr failures
}

proc passed {message} {
    puts "floorplan check: ok $message"
}

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "floorplan check: FAIL no database is open; run openroad -db DATABASE -exit scripts/check_floorplan.tcl"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr {double($core_x1 - $core_x0) / $dbu}]
set core_height [expr {double($core_y1 - $core_y0) / $dbu}]

# Utilization of cells and macros over the core
# The outline is fixed at RTL freeze so that the routed design meets the target. A routed database is held
# within one point of it; an earlier one must have the frozen core exactly, and its utilization is only reported.
# Spare cells and their ties are counted with the cells, and their share is shown beside the total.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_tie_area 0.0
set used_spare_area 0.0
set used_spares 0

# Tell whether a metal change has taken a spare cell
# A used cell drives a load, or has a pin on a net that no tie cell drives.
proc used_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
            continue
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            if {[string match sg13g2_tie* [$master getName]]} {
                set spare_tie_area [expr {$spare_tie_area + $area}]
            } elseif {[used_spare $inst]} {
                set used_spare_area [expr {$used_spare_area + $area}]
                incr used_spares
            } else {
                set spare_area [expr {$spare_area + $area}]
            }
        }
    }
}
set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set area_note [format "cells %.0f um2 with spare cells %.0f um2 and their ties %.0f um2, macros %.0f um2" \
    $cell_area $spare_area $spare_tie_area $macro_area]
if {$used_spares} {
    set area_note [format "%s; %d used spare cells of %.0f um2 are counted as the design's" $area_note $used_spares \
        $used_spare_area]
}
set target [expr {100.0 * $utilization}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    if {abs($used - $target) > 1.0} {
        failed [format "utilization %.1f%% of the routed design (%s) is not within 1 point of %.0f%%" $used $area_note $target]
    } else {
        passed [format "utilization %.1f%% of the routed design (%s)" $used $area_note]
    }
} else {
    lassign $frozen_core frozen_width frozen_height
    if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
        failed [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
    } else {
        passed [format "core is the frozen outline; utilization %.1f%% before routing (%s)" $used $area_note]
    }
}

# Aspect ratio of the core, long side horizontal
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio} {
    failed [format "core aspect %.3f is not %.2f" $aspect $aspect_ratio]
} else {
    passed [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Die at the frozen outline and at 1.5:1, as the chip sees it
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
lassign $frozen_die frozen_die_width frozen_die_height
set die_aspect [expr {$die_width / $die_height}]
if {abs($die_width - $frozen_die_width) > 0.01 || abs($die_height - $frozen_die_height) > 0.01} {
    failed [format "die %.2f x %.2f um is not the frozen %.2f x %.2f um" $die_width $die_height $frozen_die_width $frozen_die_height]
} elseif {abs($die_aspect - $aspect_ratio) > 0.001 * $aspect_ratio} {
    failed [format "die aspect %.4f is not %.2f" $die_aspect $aspect_ratio]
} else {
    passed [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $die_aspect]
}

# Return the bounding box of a macro's signal pins as placed
proc pin_box {inst} {
    set box ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {$box eq ""} {
            set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
    }
    return $box
}

# Memory stacks: north, flush with their side, mirrored pairs with pins facing the channel
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft_blockages [$blockage getBBox] }
}
foreach {master side} {RM_IHPSG13_1P_256x48_c2_bm_bist west RM_IHPSG13_1P_256x32_c2_bm_bist east} {
    set stack {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend stack [list [[$inst getBBox] yMax] $inst] }
    }
    set stack [lsort -integer -decreasing -index 0 $stack]
    set before $failures
    if {[llength $stack] != 4} { failed "expected 4 instances of $master, found [llength $stack]"; continue }
    set top [[lindex $stack 0 1] getBBox]
    if {[$top yMax] != $core_y1} { failed "$master stack is not flush with the north edge" }
    foreach entry $stack {
        set box [[lindex $entry 1] getBBox]
        set edge [expr {$side eq "west" ? [$box xMin] - $core_x0 : $core_x1 - [$box xMax]}]
        if {$edge > 2 * $dbu} { failed "[[lindex $entry 1] getName] is [expr {double($edge) / $dbu}] um off the $side edge" }
    }
    foreach {upper lower} [list [lindex $stack 0 1] [lindex $stack 1 1] [lindex $stack 2 1] [lindex $stack 3 1]] {
        set names "[$upper getName] and [$lower getName]"
        if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
            failed "$names are [$upper getOrient] and [$lower getOrient], not R0 over MX"
        }
        set channel_low [[$lower getBBox] yMax]
        set channel_high [[$upper getBBox] yMin]
        set channel [expr {double($channel_high - $channel_low) / $dbu}]
        if {abs($channel - $macro_channel) > 1.0} { failed "$names leave a [format %.1f $channel] um channel, not $macro_channel" }
        lassign [pin_box $upper] x0 y0 x1 y1
        if {$y0 != $channel_low && $y0 > [[$upper getBBox] yMin] + $dbu} { failed "[$upper getName] pins do not face its channel" }
        lassign [pin_box $lower] x0 y0 x1 y1
        if {$y1 < [[$lower getBBox] yMax] - $dbu} { failed "[$lower getName] pins do not face its channel" }

        # The channel opens towards the centre, and a soft blockage covers its mouth
        set mouth_x [expr {$side eq "west" ? [[$upper getBBox] xMax] : [[$upper getBBox] xMin]}]
        set covered 0
        foreach box $soft_blockages {
            if {[$box xMin] <= $mouth_x && [$box xMax] >= $mouth_x && [$box yMin] <= $channel_low && [$box yMax] >= $channel_high} { set covered 1 }
        }
        if {!$covered} { failed "no soft blockage covers the mouth of the channel of $names" }
    }
    if {$failures == $before} { passed "$master stack placed at the north-$side" }
}

# Pin sides and order from the pin-order file
set groups [read_pin_order $pin_order_file]
set die [$block getDieArea]
set before $failures
dict for {group pins} $groups {
    set previous ""
    foreach pin $pins {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { failed "$pin is not a port"; continue }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set south [expr {[$box yMin] == [$die yMin]}]
        set north [expr {[$box yMax] == [$die yMax]}]
        set right [expr {$group eq "north_centre" ? $north : $south}]
        if {!$right} { failed "$pin is not on the $group edge" }
        if {$previous ne "" && $x <= $previous} { failed "$pin is out of the pin order" }
        set previous $x
        if {![info exists span($group)]} { set span($group) [list $x $x] }
        set span($group) [list [expr {min([lindex $span($group) 0], $x)}] [expr {max([lindex $span($group) 1], $x)}]]
    }
}

# South groups in the front end's order from west to east
# The peak stream keeps the positions that the front end lines up with, so on a narrower die it may reach past the
# middle. The groups must still follow one another along the edge.
foreach {west east} {south_west south_centre south_centre south_east} {
    if {![info exists span($west)] || ![info exists span($east)]} { failed "the pin-order file lacks $west or $east"; continue }
    if {[lindex $span($west) 1] >= [lindex $span($east) 0]} { failed "$west pins reach past the first of $east" }
}
if {$failures == $before} { passed "pins of [dict size $groups] groups follow $pin_order_file" }

# Front-end pins at their recorded positions
# The abutting front end lines up with these pins, so they must stand where the record puts them.
set record tests/cases/floorplan/front_end_pins.txt
set before $failures
set compared 0
if {![file readable $record]} {
    failed "the front-end pin record $record is missing"
} else {
    set channel [open $record]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            failed "cannot read the line '$line' of $record"
            continue
        }
        lassign $line name layer want_x want_y
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { failed "$name of $record is not a port"; continue }
        set bpin [lindex [$bterm getBPins] 0]
        set box [$bpin getBBox]
        set have_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set have_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - double([$die xMin]) / $dbu}]
        set have_y [expr {double([$box yMin]) / $dbu - double([$die yMin]) / $dbu}]
        if {$have_layer ne $layer || abs($have_x - $want_x) > 0.001 || abs($have_y - $want_y) > 0.001} {
            failed [format "%s is on %s at %.3f %.3f um, not on %s at %.3f %.3f um" $name $have_layer $have_x $have_y $layer $want_x $want_y]
        }
        incr compared
    }
    close $channel
    if {$compared == 0} { failed "$record holds no pin" }
}
if {$failures == $before} { passed "$compared front-end pins stand at their recorded positions" }

# Layers: signal pins on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { failed "supply pin [$bterm getName] is on $layer" }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                failed "signal pin [$bterm getName] is on $layer"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { failed "the block has no $supply pin" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$wire getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} { failed "[$net getName] has a shape on TopMetal2"; break }
        }
    }
}
if {[regexp {^Metal\d-Metal(\d)$} $routing_layers -> highest] && $highest <= 5} {
    passed "signal layers $routing_layers, supply pins on TopMetal1, TopMetal2 empty"
} else {
    failed "the flow routes signals on $routing_layers"
}

# Spare modules and the reach of every register
# A module's centre is the mean of its cells' centres, ties included. Every flop and latch outside the modules must
# lie within spare_register_reach of one, measured from its own centre; clock gates and memories are not counted.
set spare_register_reach 200.0
set spare_cell_names [join [dict keys $spare_module_cells] |]
set spare_cells 0
set spare_ties 0
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[string match spare_* $name]} {
        if {![regexp "^spare_(.+)_($spare_cell_names|tie\\d+)\$" $name -> module cell]} {
            failed "cannot tell the module of the spare cell $name"
            continue
        }
        if {[string match tie* $cell]} { incr spare_ties } else { incr spare_cells }
        dict lappend module_points $module [list $x $y]
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [regexp {^sg13g2_dl[hl]} $master]} { lappend registers [list $name $x $y] }
}
if {![info exists module_points]} {
    failed "the database holds no spare module"
} else {
    set centres {}
    dict for {module points} $module_points {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    puts [format "floorplan check: note %d spare modules, %d spare cells of which %d used, %.0f um2 left free, and %d ties of %.0f um2" \
        [dict size $module_points] $spare_cells $used_spares $spare_area $spare_ties $spare_tie_area]

    # Find the register farthest from its nearest module
    set worst -1.0
    set worst_name ""
    foreach register $registers {
        lassign $register name x y
        set nearest ""
        foreach centre $centres {
            set gap [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
    }
    set line [format "%d registers within %.1f um of a spare module centre, the farthest %s" [llength $registers] \
        [expr {$worst / $dbu}] [string map {\\ {}} $worst_name]]
    if {![llength $registers]} {
        failed "the database holds no register to measure"
    } elseif {$worst > $spare_register_reach * $dbu} {
        failed "$line, over $spare_register_reach um"
    } else {
        passed $line
    }
}

# Scan chains once stitched
set stitched 0
foreach load [scan_loads [[$block findBTerm "scan_in\[0\]"] getNet]] {
    if {[lindex $load 0] eq "flop"} { set stitched 1 }
}
if {!$stitched} {
    puts "floorplan check: note chains are not stitched yet, so they are not judged"
} else {
    set traced [trace_chains [expr {[llength $scan_chains] / 2}]]
    set total 0
    foreach {chain clock} $scan_chains {
        set members [lindex $traced $chain]
        incr total [llength $members]
        foreach name $members {
            set source [clock_source [[$block findInst $name] findITerm CLK]]
            if {$source ne $clock} { failed "chain $chain holds $name on $source"; break }
        }
        if {[llength $members] && [feeds_one_flop [$block findInst [lindex $members end]]]} {
            failed "chain $chain ends on [lindex $members end], which only feeds another flop"
        }
    }

    # Count spare flops apart
    # A spare flop is one of the modules' flops with its clock still tied. It belongs on no chain, and once a
    # fix gives it a clock it counts as a scan flop like any other.
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set clock_driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
        if {[string match spare_* [$inst getName]] && $clock_driver ne "NULL" &&
            [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    foreach members $traced {
        foreach name $members {
            set clock_net [[[$block findInst $name] findITerm CLK] getNet]
            set clock_driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
            if {[string match spare_* $name] && ($clock_driver eq "NULL" ||
                [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]])} {
                failed "the spare flop $name with a tied clock is on a chain"
            }
        }
    }
    if {$total != $scan_flops} { failed "chains hold $total of $scan_flops scan flops" }
    passed "[expr {[llength $scan_chains] / 2}] chains hold $total scan flops, each on its own clock; $spare_flops spare flops with a tied clock are on none"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: PASS"
