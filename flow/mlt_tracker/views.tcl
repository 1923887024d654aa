# Tracker hand-off views
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl

# Pin the threads
# The standalone timer takes its thread count on the command line instead.
if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
}

set view_dir $::env(VIEW_BUILD)
set check_dir $view_dir/check
file mkdir $check_dir
set step $::env(VIEW_STEP)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set wrapper tests/cases/views/mlt_tracker_wrapper.v
set failures 0

# Report a failed check and count it
proc failed {message} {
    global failures
    puts "views: FAIL $message"
    incr failures
}

# Return the rectangles that cover an outline outside a set of holes
# The outline is cut into vertical slabs at every hole edge, and neighbouring slabs with the same free spans are
# joined again. Coordinates are in database units.
proc free_area {outline holes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    set open {}
    set open_spans ""
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set x0 [lindex $edges $index]
        set x1 [lindex $edges $index+1]
        set blocked {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} { lappend blocked [list $hy0 $hy1] }
        }
        set spans {}
        set y $bottom
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend spans [list $y $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} { lappend spans [list $y $top] }
        if {$spans eq $open_spans} {
            set open [lmap rectangle $open { lreplace $rectangle 2 2 $x1 }]
            continue
        }
        lappend rectangles {*}$open
        set open [lmap span $spans { list $x0 [lindex $span 0] $x1 [lindex $span 1] }]
        set open_spans $spans
    }
    lappend rectangles {*}$open
    return $rectangles
}

# Return the commands of a written SDC, one per element
proc sdc_commands {path} {
    set channel [open $path]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend commands $line }
    }
    return $commands
}

# Return each port's clock and direction from the port delays of a written SDC
# Ports under case analysis or at the start of an exception are listed apart, with the reason, because a Liberty
# arc does not carry either.
proc port_constraints {commands} {
    set delays {}
    set apart {}
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $command -> direction clock port]} {
            dict set delays $port [list $direction $clock]
        } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $command -> port]} {
            dict lappend apart $port "case analysis"
        } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) .*-from (.*)$} $command -> kind from]} {
            regsub { -(to|rise_to|fall_to|through|rise_through|fall_through) .*$} $from "" from
            foreach {match port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $from] {
                dict lappend apart $port set_$kind
            }
        }
    }
    return [list $delays $apart]
}

# Time every port from an ideal edge at its own clock port, with no uncertainty, as a Liberty arc is timed
# An input gives the setup and hold that it needs around the clock edge, an output its latest and earliest change
# after the edge. A port with no timed path gives none.
proc port_timing {delays} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    dict for {port entry} $delays {
        lassign $entry direction clock
        if {$direction eq "input"} {
            set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
        } else {
            set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
        }
    }
    set figures {}
    dict for {port entry} $delays {
        lassign $entry direction clock
        set period [get_property [get_clocks $clock] period]
        set object [get_ports $port]
        set late [get_property $object slack_max]
        set early [get_property $object slack_min]
        set late_timed [expr {[string is double -strict $late] && abs($late) < 1e6}]
        set early_timed [expr {[string is double -strict $early] && abs($early) < 1e6}]
        if {$direction eq "input"} {
            dict set figures $port setup [expr {$late_timed ? $period - $late : "none"}]
            dict set figures $port hold [expr {$early_timed ? -$early : "none"}]
        } else {
            dict set figures $port latest [expr {$late_timed ? $period - $late : "none"}]
            dict set figures $port earliest [expr {$early_timed ? $early : "none"}]
        }
    }
    return $figures
}

# Format a figure in ns
proc ns {value} {
    if {$value eq "none"} { return none }
    return [format %.4f $value]
}

switch $step {
    abstract {
        # Open the final database
        read_corners slow
        read_db $build_dir/6_final.odb
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

        # Write the abstract
        set lef_path $view_dir/$top.lef
        write_abstract_lef -bloat_occupied_layers $lef_path
        set channel [open $lef_path]
        set lef [read $channel]
        close $channel

        # Cover every occupied layer to the die, open at the pins
        # The writer obstructs the bounding box of the block's shapes, which leaves strips at the die edges free and
        # lays the TopMetal1 obstruction over the supply pins. Each layer that it found occupied is covered to the die
        # instead, with every pin on that layer left open by the layer's spacing, so that the chip reaches the pins
        # and routes nothing else over the block below TopMetal2.
        set obstruction_start [string first "\n  OBS\n" $lef]
        set obstruction_end [string first "\nEND $top\n" $lef]
        if {$obstruction_start < 0 || $obstruction_end < 0} { error "no obstruction section in $lef_path" }
        set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $lef $obstruction_start $obstruction_end]]
        set obstructions "\n  OBS"
        foreach {match layer_name} $occupied {
            set layer [$tech findLayer $layer_name]
            set spacing [$layer getSpacing]
            set holes {}
            foreach bterm [$block getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[$box getTechLayer] ne $layer} continue
                        lappend holes [list [expr {max([$box xMin] - $spacing, [$die xMin])}] \
                                            [expr {max([$box yMin] - $spacing, [$die yMin])}] \
                                            [expr {min([$box xMax] + $spacing, [$die xMax])}] \
                                            [expr {min([$box yMax] + $spacing, [$die yMax])}]]
                    }
                }
            }
            set rectangles [free_area $outline $holes]
            append obstructions "\n    LAYER $layer_name ;"
            foreach rectangle $rectangles {
                append obstructions "\n      RECT [join [lmap value $rectangle { format %.3f [expr {double($value) / $dbu}] }]] ;"
            }
            puts "views: $layer_name obstructed in [llength $rectangles] rectangles around [llength $holes] pin openings"
        }
        append obstructions "\n  END"
        set lef [string replace $lef $obstruction_start $obstruction_end-1 $obstructions]
        set channel [open $lef_path w]
        puts -nonewline $channel $lef
        close $channel
        puts "views: wrote $lef_path"

        # Write the netlists
        # Fill cells carry no logic, so the netlist without supplies leaves them out. The netlist with supplies
        # keeps every cell for LVS.
        set fill_cells {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] eq "CORE_SPACER"} { lappend fill_cells [$master getName] }
            }
        }
        write_verilog -remove_cells $fill_cells $view_dir/$top.v
        write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
        puts "views: wrote $view_dir/$top.v without the fill cells ([join $fill_cells {, }]), and $view_dir/${top}_pg.v"
    }

    corner {
        # Open the final database
        read_db $build_dir/6_final.odb

        # Extract the corner's parasitics
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
        adjust_rc {*}$rc_scale($corner)
        write_spef $view_dir/${top}_$corner.spef
        puts "views: wrote $view_dir/${top}_$corner.spef"
    }

    constraints {
        # Open the final database with the corner's parasitics
        # The parasitics come before the constraints, so that the port budgets count from the extracted clock tree.
        read_corners $corner
        read_db $build_dir/6_final.odb
        read_spef $view_dir/${top}_$corner.spef

        # Write the mode's constraints as timed
        set ::clock_tree_built 1
        read_constraints $mode $corner
        write_sdc -no_timestamp $view_dir/${top}_${mode}_$corner.sdc
        puts "views: wrote $view_dir/${top}_${mode}_$corner.sdc"

        # Keep the worst slacks for the netlist read-back
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set channel [open $check_dir/slack_${mode}_$corner.txt w]
        puts $channel "$setup $hold"
        close $channel
        puts [format "views: %s %s worst setup slack %.4f ns, hold slack %.4f ns" $mode $corner $setup $hold]
    }

    liberty {
        # Open the final database with the corner's parasitics
        read_corners $corner
        read_db $build_dir/6_final.odb
        read_spef $view_dir/${top}_$corner.spef

        # Read the functional constraints without drivers and port delays
        # The test drivers would stay in every input arc, and the chip times its own drivers into the pins. The
        # port delays are left out because the model builder sets its own.
        set commands [sdc_commands $view_dir/${top}_func_$corner.sdc]
        foreach command $commands {
            if {[regexp {^set_(driving_cell|input_delay|output_delay) } $command]} continue
            eval $command
        }

        # Write the timing model
        # Only this corner is loaded, because a session with several corners gives every model the slow corner's
        # clock-to-output times.
        set liberty_path $view_dir/${top}_$corner.lib
        write_timing_model -library_name ${top}_$corner $liberty_path

        # Declare the supplies and the footprint
        # The model builder writes the supply ports as plain inputs and the summed cell area as the cell's area.
        # The supplies become supply pins at the corner's voltage, as in the kit's memory views, so that no tool takes
        # them for signals, and the area becomes the die's.
        set channel [open $liberty_path]
        set liberty [read $channel]
        close $channel
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set die_area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
        if {![regexp {\n([ \t]*)nom_voltage\s*: ([0-9.]+);} $liberty -> indent voltage]} { error "no nominal voltage in $liberty_path" }
        set voltage_maps ""
        foreach bterm [$block getBTerms] {
            set kind [$bterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set name [$bterm getName]
            set level [expr {$kind eq "POWER" ? $voltage : "0.0"}]
            set pg_type [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
            append voltage_maps "\n${indent}voltage_map ($name, $level);"
            set pin_pattern "(\n\[ \t\]*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
            set pg_pin "\\1pg_pin(\"$name\") {\\1  voltage_name : $name;\\1  pg_type : $pg_type;\\1}"
            if {![regsub $pin_pattern $liberty $pg_pin liberty]} { error "no plain supply pin $name in $liberty_path" }
        }
        regsub {(\n[ \t]*nom_voltage\s*: [0-9.]+;)} $liberty "\\1$voltage_maps" liberty
        if {![regsub {(\n[ \t]*area\s*:) [0-9.]+ *;?} $liberty [format "\\1 %.3f;" $die_area] liberty]} { error "no cell area in $liberty_path" }
        set channel [open $liberty_path w]
        puts -nonewline $channel $liberty
        close $channel
        puts "views: wrote $liberty_path"

        # Time the ports in the block, with the grade and without it
        # The parasitics are read again first, because the timer keeps the loads that the model builder took off
        # the ports out of its reduced nets until then.
        read_spef $view_dir/${top}_$corner.spef
        lassign [port_constraints $commands] delays apart
        set graded [port_timing $delays]
        unset_timing_derate
        set ungraded [port_timing $delays]
        set channel [open $check_dir/ports_$corner.txt w]
        dict for {port figures} $graded {
            dict for {quantity value} $figures {
                puts $channel "$port $quantity [ns $value] [ns [dict get $ungraded $port $quantity]]"
            }
        }
        close $channel
        puts "views: timed [dict size $graded] ports in the block, see $check_dir/ports_$corner.txt"
    }

    netlist {
        # Read the netlist, parasitics and constraints back in the standalone timer
        read_corners $corner
        read_verilog $view_dir/$top.v
        link_design $top
        read_spef $view_dir/${top}_$corner.spef
        read_sdc $view_dir/${top}_${mode}_$corner.sdc

        # Check every driven net is annotated
        # Outputs left open (the clock tree's dummy loads, unused memory bits) have no net, so the timer lists them
        # as unannotated, and only drivers with a load count.
        report_parasitic_annotation -report_unannotated > $check_dir/annotation_$corner.txt
        set channel [open $check_dir/annotation_$corner.txt]
        set lines [split [read $channel] "\n"]
        close $channel
        set listed {}
        set partial ""
        foreach line $lines {
            if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
            if {[regexp {^\s+(\S+)$} $line -> name]} { lappend listed $name }
        }
        set missing 0
        foreach name $listed {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
        }
        puts "views: $corner parasitics: [llength $listed] drivers without parasitics, $missing of them with a load, $partial partly annotated"
        if {$missing || $partial ne "0"} { failed "$corner parasitics leave loaded drivers unannotated, see $check_dir/annotation_$corner.txt" }

        # Compare the worst slacks with the database's
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set channel [open $check_dir/slack_${mode}_$corner.txt]
        lassign [read $channel] database_setup database_hold
        close $channel
        puts [format "views: %s %s read back: setup slack %.4f ns (database %.4f), hold slack %.4f ns (database %.4f)" \
            $mode $corner $setup $database_setup $hold $database_hold]
        if {abs($setup - $database_setup) > 0.001 || abs($hold - $database_hold) > 0.001} {
            failed "$mode $corner slacks of the read-back views differ from the database's by more than 1 ps"
        }
    }

    model {
        # Link the wrapper to the timing model in the standalone timer
        read_liberty $view_dir/${top}_$corner.lib
        read_verilog $wrapper
        link_design ${top}_wrapper

        # Take the clocks and loads of the hand-off constraints
        # The clocks are propagated, so that the model's clock tree delay is timed as the block's own tree.
        set commands [sdc_commands $view_dir/${top}_func_$corner.sdc]
        foreach command $commands {
            if {[regexp {^(create_clock|set_load) } $command]} { eval $command }
        }
        set_propagated_clock [all_clocks]

        # Time the ports through the model, then with the grade's derates on its arcs
        lassign [port_constraints $commands] delays apart
        set model [port_timing $delays]
        foreach command $commands {
            if {[regexp {^set_timing_derate } $command]} { eval $command }
        }
        set derated [port_timing $delays]

        # Compare the model with the block
        # The model builder leaves the derates out, so the model must match the block's ungraded times. The graded
        # times show what the corner's grade adds inside the block.
        set tolerance 0.005
        set compared 0
        set summary {}
        set channel [open $check_dir/ports_$corner.txt]
        set rows [split [string trim [read $channel]] "\n"]
        close $channel
        set report [open $check_dir/model_$corner.txt w]
        set layout "%-16s %-9s %9s %9s %9s %9s %s"
        puts $report [format $layout port quantity graded ungraded model derated "model - ungraded"]
        foreach row $rows {
            lassign $row port quantity graded ungraded
            set value [ns [dict get $model $port $quantity]]
            set derated_value [ns [dict get $derated $port $quantity]]
            if {[dict exists $apart $port]} {
                puts $report [format $layout $port $quantity $graded $ungraded $value $derated_value "apart, [join [lsort -unique [dict get $apart $port]] {, }]"]
                continue
            }
            if {$value eq "none" || $ungraded eq "none"} {
                if {$value ne $ungraded} { failed "$corner $port $quantity is $ungraded in the block and $value in the model" }
                puts $report [format $layout $port $quantity $graded $ungraded $value $derated_value "no path"]
                continue
            }
            set difference [expr {$value - $ungraded}]
            incr compared
            puts $report [format $layout $port $quantity $graded $ungraded $value $derated_value [format %.4f $difference]]
            if {abs($difference) > $tolerance} {
                failed "$corner $port $quantity is $value ns in the model and $ungraded ns in the block"
            }

            # Keep the worst of each bus
            set pick [expr {$quantity eq "earliest" ? "min" : "max"}]
            set key "[regsub {\[\d+\]$} $port {}] $quantity"
            foreach name {graded ungraded model derated} figure [list $graded $ungraded $value $derated_value] {
                if {[dict exists $summary $key $name]} {
                    set figure [tcl::mathfunc::$pick $figure [dict get $summary $key $name]]
                }
                dict set summary $key $name $figure
            }
            set spread [expr {abs($difference)}]
            if {[dict exists $summary $key spread]} { set spread [expr {max($spread, [dict get $summary $key spread])}] }
            dict set summary $key spread $spread
        }

        # Report the worst of each bus
        puts $report ""
        puts $report [format $layout bus quantity graded ungraded model derated "largest difference"]
        dict for {key figures} $summary {
            lassign $key group quantity
            set line [format "%-16s %-9s %9.4f %9.4f %9.4f %9.4f %.4f" $group $quantity [dict get $figures graded] \
                [dict get $figures ungraded] [dict get $figures model] [dict get $figures derated] [dict get $figures spread]]
            puts $report $line
            puts "views: $corner $line"
        }
        close $report
        puts "views: $corner model matches the block within $tolerance ns at $compared port figures,\
            [dict size $apart] ports apart, see $check_dir/model_$corner.txt"
    }

    wrapper {
        # Read the kit and the block's abstract and models as the chip does
        define_corners {*}$corners
        foreach view $corners {
            read_liberty -corner $view [liberty_file stdcell $view]
            read_liberty -corner $view $view_dir/${top}_$view.lib
        }
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $view_dir/$top.lef
        read_verilog $wrapper
        link_design ${top}_wrapper
        set tech [ord::get_db_tech]
        set inst [[ord::get_db_block] findInst u_tracker]
        set master [$inst getMaster]
        puts "views: u_tracker links to [$master getName], class [$master getType]"
        if {[$master getType] ne "BLOCK"} { failed "the abstract is class [$master getType], not BLOCK" }

        # Open the final database beside it for reference
        set final [odb::dbDatabase_create]
        odb::read_db $final $build_dir/6_final.odb
        set block [[$final getChip] getBlock]
        set die [$block getDieArea]

        # Check the outline
        set width [$master getWidth]
        set height [$master getHeight]
        if {$width != [$die dx] || $height != [$die dy]} {
            failed "the abstract is $width x $height, the die [$die dx] x [$die dy] database units"
        } else {
            puts "views: abstract size equals the die, $width x $height database units"
        }

        # Check every pin against the final database
        set pin_shapes {}
        set signal_pins 0
        set supply_pins {}
        set supply_layers {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} {
                failed "pin $name is missing from the abstract"
                continue
            }
            # The clock ports read back as clock pins, which count as signal pins.
            set kind [$bterm getSigType]
            set abstract_kind [$mterm getSigType]
            if {$abstract_kind eq "CLOCK"} { set abstract_kind SIGNAL }
            if {$abstract_kind ne $kind || [$mterm getIoType] ne [$bterm getIoType]} {
                failed "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract, $kind [$bterm getIoType] in the block"
            }
            set expected {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set found {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend found $shape
                    lappend pin_shapes $shape
                }
            }
            if {[lsort $expected] ne [lsort $found]} { failed "pin $name has other shapes in the abstract than in the block" }
            if {$kind eq "SIGNAL"} {
                incr signal_pins
            } else {
                lappend supply_pins $name
                lappend supply_layers {*}[lmap shape $found { lindex $shape 0 }]
            }
        }
        if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
            failed "the abstract has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
        }
        puts "views: $signal_pins signal pins match the block, supply pins [join $supply_pins {, }] on [join [lsort -unique $supply_layers] {, }]"

        # Check the obstructions
        # Every routing layer below the top one must be covered to the die, except openings of the layer's spacing
        # around its pins, and the top layer must hold nothing of the block.
        set routing_layers {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING"} { lappend routing_layers $layer }
        }
        set chip_layer [lindex $routing_layers end]
        set obstructed {}
        foreach box [$master getObstructions] {
            dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach layer [lrange $routing_layers 0 end-1] {
            set name [$layer getName]
            if {![dict exists $obstructed $name]} {
                failed "$name has no obstruction"
                continue
            }
            set boxes [dict get $obstructed $name]
            set spacing [$layer getSpacing]
            set area 0.0
            set opened 0.0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
                    failed "$name obstruction $box leaves the die"
                }
            }
            for {set first 0} {$first < [llength $boxes]} {incr first} {
                lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
                for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
                    lassign [lindex $boxes $second] bx0 by0 bx1 by1
                    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { failed "$name obstructions overlap" }
                }
            }
            foreach shape $pin_shapes {
                lassign $shape pin_layer px0 py0 px1 py1
                if {$pin_layer ne $name} continue
                set open_width [expr {min($px1 + $spacing, [$die xMax]) - max($px0 - $spacing, [$die xMin])}]
                set open_height [expr {min($py1 + $spacing, [$die yMax]) - max($py0 - $spacing, [$die yMin])}]
                set opened [expr {$opened + double($open_width) * $open_height}]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x0 < $px1 + $spacing && $px0 - $spacing < $x1 && $y0 < $py1 + $spacing && $py0 - $spacing < $y1} {
                        failed "$name obstruction $box comes within the spacing of a pin"
                        break
                    }
                }
            }
            set die_area [expr {double([$die dx]) * [$die dy]}]
            if {$area + $opened < $die_area} {
                failed [format "%s obstructions leave %.0f um2 of the die open beyond the pin openings" $name \
                    [expr {($die_area - $area - $opened) / [$block getDbUnitsPerMicron] ** 2}]]
            }
            puts [format "views: %s obstructed in %d rectangles over %.2f%% of the die" $name [llength $boxes] \
                [expr {100.0 * $area / $die_area}]]
        }
        if {[dict exists $obstructed [$chip_layer getName]]} { failed "[$chip_layer getName] is obstructed" }
        foreach shape $pin_shapes {
            if {[lindex $shape 0] eq [$chip_layer getName]} { failed "a pin lies on [$chip_layer getName]" }
        }
        puts "views: [$chip_layer getName] holds no pin or obstruction"

        # Check the Liberty pins against the abstract
        set signals [lsort [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]]
        foreach view $corners {
            set cell [get_lib_cells ${top}_$view/$top]
            set ports [lsort [lmap pin [get_lib_pins -of_objects $cell] {
                if {[$pin is_bus]} continue
                get_name $pin
            }]]
            set channel [open $view_dir/${top}_$view.lib]
            set supplies [lsort [lmap {match name} [regexp -all -inline {pg_pin\("(\S+)"\)} [read $channel]] { set name }]]
            close $channel
            if {$ports ne $signals || $supplies ne [lsort $supply_pins]} {
                failed "the $view Liberty pins differ from the abstract's"
            } else {
                puts "views: the $view Liberty has the abstract's [llength $ports] signal pins and supply pins [join $supplies {, }]"
            }
        }
    }

    default {
        error "unknown views step $step"
    }
}

if {$failures} {
    puts "views: $step failed $failures checks"
    exit 1
}
puts "views: $step done"
