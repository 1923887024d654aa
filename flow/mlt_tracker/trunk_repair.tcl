# Tracker clock trunk repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/routed.tcl
source flow/mlt_tracker/trunks.tcl
source flow/mlt_tracker/resize.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set stage_input 5_3_eco

# Return the trunks whose own shapes break a routing rule in a route's violation report
# The signal route holds the trunks as fixed shapes, so it can clear a violation between a trunk and a signal
# but never one within a trunk, such as a notch between its via landing and its own jog, or one between a
# trunk and a supply strap. A violation whose only nets are routed trunks and supplies is therefore the trunk's
# own. One against an obstruction is left to the trunk rule and to the final checks, because the barred areas,
# which are removed after the route, are obstructions too.
proc own_violations {report routed} {
    set block [ord::get_db_block]
    set owners [dict create]
    set channel [open $report]
    set type ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line unused type]} continue
        if {![regexp {^\s*srcs: (.*)$} $line unused sources]} continue
        set trunks {}
        set others 0
        foreach source [split $sources " "] {
            if {[string match obstruction* $source]} { incr others }
            if {![regexp {^net:(.+)$} $source unused name]} continue
            if {$name in $routed} {
                lappend trunks $name
                continue
            }
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
            incr others
        }
        if {$others || ![llength $trunks]} continue
        foreach name $trunks { dict lappend owners $name $type }
    }
    close $channel
    return $owners
}

# Return each violation of a route's report as its nets and its box in um
proc violations {report} {
    set found {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs: (.*)$} $line unused sources]} {
            set nets {}
            foreach source [split $sources " "] {
                if {[regexp {^net:(.+)$} $source unused name]} { lappend nets $name }
            }
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line unused x0 y0 x1 y1]} {
            lappend found [list $nets $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return $found
}

# Return the trunks that break the trunk rule
proc failing_trunks {} {
    set failing {}
    set trunks [trunk_nets]
    foreach net $trunks {
        set faults [trunk_faults $net]
        if {![llength $faults]} continue
        puts "trunks: [$net getName] [join $faults {, }]"
        lappend failing $net
    }
    puts "trunks: [llength $failing] of [llength $trunks] clock nets above the leaf level break the trunk rule"
    return $failing
}

# Route in a process of its own
# The router reads the design once a session, so each route with a different set of held nets runs alone.
# Returns the number of violations that the route left.
proc route_step {step input output {stubborn {}} {redo {}}} {
    global build_dir
    set log $build_dir/logs/5_4_trunks_$output.log
    puts "trunks: $step route of $input into $output, log $log"
    exec env TRUNK_STEP=$step TRUNK_INPUT=$input TRUNK_OUTPUT=$output TRUNK_STUBBORN=$stubborn TRUNK_REDO=$redo \
        openroad -no_init -no_splash -exit flow/mlt_tracker/trunk_repair.tcl > $log 2>@ stderr
    set lines [split [exec grep "^trunks: " $log] "\n"]
    foreach line $lines { puts $line }
    if {![regexp {trunks: route left (\d+) violations} [lindex $lines end] unused violations]} {
        error "trunks: the $step route of $input did not finish, see $log"
    }
    return $violations
}

# Route the failing trunks alone
# The full route joins nearby trunk pins on Metal2 or Metal3 and lets pin access wander, which costs it fewer
# vias than the climb to Metal5. Only the trunks that break the rule are routed again, with every other net
# held as it is and the lower layers barred outside their pins' windows.
if {[info exists ::env(TRUNK_STEP)]} {
    if {$::env(TRUNK_STEP) ne "trunks"} { read_corners slow }
    read_db $build_dir/$::env(TRUNK_INPUT).odb
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set block [ord::get_db_block]
    if {$::env(TRUNK_STEP) eq "trunks"} {
        set failing [failing_trunks]
        foreach name $::env(TRUNK_REDO) {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "trunks: no net $name to route again" }
            if {$net ni $failing} { lappend failing $net }
        }
        if {![llength $failing]} {
            save_stage $::env(TRUNK_OUTPUT)
            puts "trunks: route left 0 violations"
            exit
        }
        set dbu [$block getDbUnitsPerMicron]
        set stubborn [expr {[info exists ::env(TRUNK_STUBBORN)] ? $::env(TRUNK_STUBBORN) : {}}]

        # Take the trunks that failed again last
        # Of trunks whose windows meet, only the first is routed in a round, so a trunk that keeps failing
        # would otherwise take every round from its neighbours.
        set fresh {}
        set again {}
        foreach net $failing {
            if {[$net getName] in $stubborn} { lappend again $net } else { lappend fresh $net }
        }
        set failing [separate_trunks [concat $fresh $again] [expr {round(3.0 * $dbu)}] [expr {round(1.0 * $dbu)}]]
        puts "trunks: [llength $failing] trunks with separate windows are routed in this round"
        foreach net $failing { puts "trunks: routing [$net getName]" }
        # Free the trunk layers above the pins
        # Signal wires on Metal4 and Metal5 over a dense group of clock cells can leave a trunk no way up within
        # its windows, so the signals' shapes on those layers near the routed trunks' pins are not held. A trunk
        # that failed again after such a round, hemmed in below Metal4 as well, gets every layer freed near its
        # pins. The signal route after the last round moves the signals.
        set reach [expr {round(4.0 * $dbu)}]
        set upper_boxes {}
        set all_boxes {}
        foreach net $failing {
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                set free_box [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
                lappend upper_boxes $free_box
                if {[$net getName] in $stubborn} { lappend all_boxes $free_box }
            }
        }
        set free_regions [list [list {Metal4 Via4 Metal5} $upper_boxes] \
            [list {Metal2 Via2 Metal3 Via3 Metal4} $all_boxes]]
        set trunks [trunk_nets]
        set signals {}
        set other_trunks {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || $net in $failing} continue
            if {$net in $trunks} {
                lappend other_trunks $net
            } else {
                lappend signals $net
            }
        }
        set held [concat [hold_nets $other_trunks] [hold_nets $signals $free_regions]]
        foreach net $failing {
            odb::dbWire_destroy [$net getWire]
        }
        clear_pin_access
        set narrow {}
        foreach net $failing {
            if {[$net getName] in $stubborn} { lappend narrow $net }
        }
        set obstructions [bar_lower_layers $failing $narrow]
    } elseif {$::env(TRUNK_STEP) eq "mirror"} {
        # Mirror the signal cells at the violations that the signal route left
        # The route can stall where a signal pin stands next to a pin of a held trunk: in a clean build of
        # release 1.4 a data pin beside a leaf buffer's input kept one Metal2 spacing to the trunk through 64
        # iterations, and routing the data net again alone kept it. The signal cell whose pin lies nearest each
        # violation is mirrored in place, which moves its pins and keeps its footprint, and its nets are routed
        # again from new guides. This runs in a process of its own, because the router reads the cells once a
        # session and would not see the new orientation.
        set trunks [trunk_nets]
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental
        global_route -end_incremental
        set held [hold_nets $trunks]
        clear_pin_access
        set obstructions {}
        set dbu [$block getDbUnitsPerMicron]
        global_route -start_incremental
        set mirrored {}
        set ripped {}
        foreach violation [violations $build_dir/reports/5_4_trunks_$::env(TRUNK_INPUT)_drc.rpt] {
            lassign $violation names x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0 * $dbu}]
            set y [expr {($y0 + $y1) / 2.0 * $dbu}]
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                set nearest {}
                foreach iterm [$net getITerms] {
                    set box [$iterm getBBox]
                    set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
                    if {![llength $nearest] || $gap < [lindex $nearest 0]} { set nearest [list $gap [$iterm getInst]] }
                }
                if {![llength $nearest]} continue
                set inst [lindex $nearest 1]
                if {[$inst getName] in $mirrored || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
                set on_held 0
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other ne "NULL" && [$other isSpecial] && [$other getSigType] ni {POWER GROUND}} { set on_held 1 }
                }
                if {$on_held} continue
                lassign [$inst getLocation] cell_x cell_y
                $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
                $inst setLocation $cell_x $cell_y
                lappend mirrored [$inst getName]
                puts "trunks: mirrored [$inst getName] at a violation on $name"
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other eq "NULL" || [$other isSpecial] || [$other getWire] eq "NULL" || $other in $ripped} continue
                    if {[$other getSigType] in {POWER GROUND}} continue
                    odb::dbWire_destroy [$other getWire]
                    lappend ripped $other
                }
            }
        }
        global_route -end_incremental
        puts "trunks: [llength $mirrored] cells mirrored, [llength $ripped] of their nets to route again"
    } else {
        # Upsize the drivers of slow transitions on the slow corner's extraction
        # The last full route came after the ECO read its slews, and it lengthened some nets, so their drivers are
        # read again here, on the extraction scaled to the slow corner, which reads within 2 ps of signoff's.
        # The threshold leaves 50 ps for the signal route that follows. Cells on the trunks keep their place,
        # because the trunks are held as they are.
        set ::clock_tree_built 1
        read_constraints func slow
        set ::env(EXTRACT_DB) $build_dir/$::env(TRUNK_INPUT).odb
        set ::env(EXTRACT_SPEF) $build_dir/$::env(TRUNK_INPUT)_slow.spef
        set ::env(EXTRACT_CORNER) slow
        exec openroad -no_init -no_splash -exit flow/mlt_tracker/extract.tcl >@ stdout 2>@ stderr
        set trunks [trunk_nets]
        set keep [dict create]
        foreach net $trunks {
            foreach iterm [$net getITerms] { dict set keep [[$iterm getInst] getName] 1 }
        }
        set before [cell_states]

        # Extract the stage's input as well
        # The trunk rounds rip up the signals that block a trunk, and this step's input holds those only in part
        # until the route below puts them back, so a net that the ECO's route left long reads short here (a
        # 314 um net at 0.039 pF against 0.089 pF routed, which signoff read at 0.459 ns). Drivers are judged on
        # both extractions, the stage input's first.
        set input_spef $build_dir/5_4_trunks_input_slow.spef
        set ::env(EXTRACT_DB) $build_dir/$stage_input.odb
        set ::env(EXTRACT_SPEF) $input_spef
        exec openroad -no_init -no_splash -exit flow/mlt_tracker/extract.tcl >@ stdout 2>@ stderr

        # Start an incremental global route, so that the nets of new buffers get guides
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental
        set slew_threshold 0.40
        read_spef $input_spef
        upsize_slew_drivers $slew_threshold $build_dir/reports/5_4_trunks_slew_input.rpt $keep
        read_spef $build_dir/$::env(TRUNK_INPUT)_slow.spef
        upsize_slew_drivers $slew_threshold $build_dir/reports/5_4_trunks_slew.rpt $keep

        # Buffer the nets over the grade's limit whose drivers have no larger drive
        # A buffer beside the driver takes every load, so that the driver sees only the buffer's input.
        set dbu [$block getDbUnitsPerMicron]
        set buffered 0
        set done [dict create]
        foreach report [list $build_dir/reports/5_4_trunks_slew_input.rpt $build_dir/reports/5_4_trunks_slew.rpt] {
            set channel [open $report]
            while {[gets $channel line] >= 0} {
                if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} continue
                lassign $line pin limit slew
                if {$slew <= $grade_data_transition} continue
                set slash [string last / $pin]
                set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
                if {$inst eq "NULL"} { error "trunks: no instance for $pin" }
                set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
                if {![$iterm isOutputSignal] || [dict exists $keep [$inst getName]]} continue
                if {[larger_master [$inst getMaster]] ne ""} continue
                set net [sta::find_net [string map {\\ {}} [[$iterm getNet] getName]]]
                if {[dict exists $done [$iterm getNet]]} continue
                dict set done [$iterm getNet] 1
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}]] -buffer_name trunk_slew_buffer_$buffered
                puts "trunks: buffered the net of $pin at [format %.4f $slew] ns"
                incr buffered
            }
            close $channel
        }
        set changed [place_changed_cells $before]
        global_connect

        # Route the changed cells' nets again
        set rerouted 0
        foreach name $changed {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                if {$net in $trunks} { error "trunks: the changed cell $name is on the trunk [$net getName]" }
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        global_route -end_incremental
        puts "trunks: [llength $changed] cells upsized or moved, $rerouted of their nets to route again"
        set held [hold_nets $trunks]
        clear_pin_access
        set obstructions {}
    }
    # Stop the trunk route early
    # Violations against held signal wires cannot be cleared while those wires are held, and they stay level
    # after the first few iterations, so the trunk route stops at eight and leaves them to the signal route.
    set iterations [dict get {trunks 8 signals 64 mirror 16} $::env(TRUNK_STEP)]
    detailed_route -output_drc $build_dir/reports/5_4_trunks_$::env(TRUNK_OUTPUT)_drc.rpt -droute_end_iter $iterations \
        -verbose 1
    set violations [detailed_route_num_drvs]

    # Repair antennas on the signals
    # The signals that the trunk rounds freed and this route moved can break the antenna rule again (a scan
    # enable at 214 against 200 at a clock gate in a clean build), so diodes are added as in the ECO's route.
    # The held trunks are special nets, which the checker skips. A signal route that left violations leaves its
    # antennas to the mirror step, whose routes are short.
    if {$::env(TRUNK_STEP) eq "mirror" || ($::env(TRUNK_STEP) eq "signals" && $violations == 0)} {
        for {set round 1} {$round <= 3} {incr round} {
            if {![check_antennas]} break
            repair_antennas $antenna_diode -ratio_margin 10
            global_connect
            detailed_route -output_drc $build_dir/reports/5_4_trunks_$::env(TRUNK_OUTPUT)_drc.rpt \
                -droute_end_iter $iterations -verbose 1
            set violations [detailed_route_num_drvs]
        }
    }
    if {$::env(TRUNK_STEP) eq "trunks"} {
        set routed [lmap net $failing { $net getName }]
        dict for {name types} [own_violations $build_dir/reports/5_4_trunks_$::env(TRUNK_OUTPUT)_drc.rpt $routed] {
            puts "trunks: $name has violations of its own: [join [lsort -unique $types] {, }]"
        }
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    release_nets $held
    failing_trunks
    save_stage $::env(TRUNK_OUTPUT)
    puts "trunks: route left $violations violations"
    exit
}

# Repair in rounds
# Each round routes only the trunks that still fail or that kept violations of their own, and of those only a
# set whose windows lie apart. The signals are then routed again round the held trunks, once, after the last
# round and after the drivers of slow transitions are upsized, to clear the violations against signal wires that
# a trunk route met or did not see.
# Rounds stop once every trunk passes, or after three rounds in a row that pass no more trunks.
set input 5_3_eco
set stubborn {}
set redo {}
set best -1
set idle 0
for {set round 1} {$round <= 12 && $idle < 3} {incr round} {
    set output 5_4_trunks_round$round
    route_step trunks $input $output $stubborn $redo
    set input $output
    set log [read [set channel [open $build_dir/logs/5_4_trunks_$output.log]]]
    close $channel

    # Find the trunks that were routed in this round and still fail, and those with violations of their own
    set routed {}
    set stubborn {}
    set redo {}
    set failing_names {}
    set released 0
    foreach line [split $log "\n"] {
        if {[regexp {^trunks: routing (\S+)$} $line unused name]} { lappend routed $name }
        if {[regexp {^trunks: (\S+) has violations of its own} $line unused name]} { lappend redo $name }
        if {[string match "trunks: * nets released" $line]} { set released 1 }
        if {$released && [regexp {^trunks: (\S+) (joins|reaches|runs)} $line unused name]} {
            lappend failing_names $name
            if {$name in $routed && $name ni $stubborn} { lappend stubborn $name }
        }
    }
    foreach name $redo {
        if {$name ni $stubborn} { lappend stubborn $name }
    }
    set lines [split [exec grep "^trunks: .* clock nets above the leaf level break" $build_dir/logs/5_4_trunks_$output.log] "\n"]
    regexp {^trunks: (\d+) of} [lindex $lines end] unused count
    foreach name $redo {
        if {$name ni $failing_names} { incr count }
    }
    puts "trunks: $count trunks to route again after round $round"
    if {$count == 0} break
    if {$best < 0 || $count < $best} {
        set best $count
        set idle 0
    } else {
        incr idle
    }
}
set output 5_4_trunks_signals
if {[route_step signals $input $output]} {
    set input $output
    set output 5_4_trunks_mirrored
    if {[route_step mirror $input $output]} {
        error "trunks: violations remain after the signal route round the held trunks"
    }
}
set input $output

# Check and save
# A trunk that still fails, or one with a violation of its own, is left for the trunk check and signoff to report.
read_corners slow
read_db $build_dir/$input.odb
set failing [failing_trunks]
if {[llength $failing]} {
    puts "trunks: WARNING [llength $failing] trunks still break the trunk rule after the repair rounds"
}
if {[llength $redo]} {
    puts "trunks: WARNING [llength $redo] trunks kept violations of their own: [join $redo {, }]"
}

# Report the slews on the slow corner's extraction
set ::clock_tree_built 1
read_constraints func slow
set ::env(EXTRACT_DB) $build_dir/$input.odb
set ::env(EXTRACT_SPEF) $build_dir/${input}_slow.spef
set ::env(EXTRACT_CORNER) slow
exec openroad -no_init -no_splash -exit flow/mlt_tracker/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(EXTRACT_SPEF)
report_check_types -max_slew -max_count 10 -digits 4
check_antennas -report_file $build_dir/reports/5_4_trunks_antenna.rpt
save_stage 5_4_trunks
