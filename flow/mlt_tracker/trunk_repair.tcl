# Tracker clock trunk repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/routed.tcl
source flow/mlt_tracker/trunks.tcl
set_thread_count $threads
file mkdir $build_dir/reports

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
proc route_step {step input output {stubborn {}}} {
    global build_dir
    set log $build_dir/logs/5_4_trunks_$output.log
    puts "trunks: $step route of $input into $output, log $log"
    exec env TRUNK_STEP=$step TRUNK_INPUT=$input TRUNK_OUTPUT=$output TRUNK_STUBBORN=$stubborn \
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
    read_db $build_dir/$::env(TRUNK_INPUT).odb
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set block [ord::get_db_block]
    if {$::env(TRUNK_STEP) eq "trunks"} {
        set failing [failing_trunks]
        if {![llength $failing]} {
            save_stage $::env(TRUNK_OUTPUT)
            puts "trunks: route left 0 violations"
            exit
        }
        set dbu [$block getDbUnitsPerMicron]
        set failing [separate_trunks $failing [expr {round(3.0 * $dbu)}] [expr {round(1.0 * $dbu)}]]
        puts "trunks: [llength $failing] trunks with separate windows are routed in this round"
        foreach net $failing { puts "trunks: routing [$net getName]" }
        # Free the trunk layers above the pins
        # Signal wires on Metal4 and Metal5 over a dense group of clock cells can leave a trunk no way up within
        # its windows, so the signals' shapes on those layers near the routed trunks' pins are not held. A trunk
        # that failed again after such a round, hemmed in below Metal4 as well, gets every layer freed near its
        # pins. The signal route after the last round moves the signals.
        set stubborn [expr {[info exists ::env(TRUNK_STUBBORN)] ? $::env(TRUNK_STUBBORN) : {}}]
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
        set obstructions [bar_lower_layers $failing]
    } else {
        set held [hold_nets [trunk_nets]]
        clear_pin_access
        set obstructions {}
    }
    # Stop the trunk route early
    # Violations against held signal wires cannot be cleared while those wires are held, and they stay level
    # after the first few iterations, so the trunk route stops at eight and leaves them to the signal route.
    set iterations [expr {$::env(TRUNK_STEP) eq "trunks" ? 8 : 64}]
    detailed_route -output_drc $build_dir/reports/5_4_trunks_$::env(TRUNK_OUTPUT)_drc.rpt -droute_end_iter $iterations \
        -verbose 1
    set violations [detailed_route_num_drvs]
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
# Each round routes only the trunks that still fail, and of those only a set whose windows lie apart. The
# signals are then routed again round the held trunks, once, after the last round, to clear the violations
# against signal wires that a trunk route met or did not see.
# Rounds stop once every trunk passes, or after three rounds in a row that pass no more trunks.
set input 5_3_eco
set rerouted 0
set stubborn {}
set best -1
set idle 0
for {set round 1} {$round <= 12 && $idle < 3} {incr round} {
    set output 5_4_trunks_round$round
    route_step trunks $input $output $stubborn
    set input $output
    set log [read [set channel [open $build_dir/logs/5_4_trunks_$output.log]]]
    close $channel
    if {[string match "*routed in this round*" $log]} { set rerouted 1 }

    # Find the trunks that were routed in this round and still fail
    set routed {}
    set stubborn {}
    set released 0
    foreach line [split $log "\n"] {
        if {[regexp {^trunks: routing (\S+)$} $line unused name]} { lappend routed $name }
        if {[string match "trunks: * nets released" $line]} { set released 1 }
        if {$released && [regexp {^trunks: (\S+) (joins|reaches|runs)} $line unused name]} {
            if {$name in $routed} { lappend stubborn $name }
        }
    }
    set lines [split [exec grep "^trunks: .* clock nets above the leaf level break" $build_dir/logs/5_4_trunks_$output.log] "\n"]
    regexp {^trunks: (\d+) of} [lindex $lines end] unused count
    if {$count == 0} break
    if {$best < 0 || $count < $best} {
        set best $count
        set idle 0
    } else {
        incr idle
    }
}
if {$rerouted} {
    set output 5_4_trunks_signals
    if {[route_step signals $input $output]} {
        error "trunks: violations remain after the signal route round the held trunks"
    }
    set input $output
}

# Check and save
read_db $build_dir/$input.odb
# A trunk that still fails is left for the trunk check to report.
set failing [failing_trunks]
if {[llength $failing]} {
    puts "trunks: WARNING [llength $failing] trunks still break the trunk rule after the repair rounds"
}
check_antennas -report_file $build_dir/reports/5_4_trunks_antenna.rpt
save_stage 5_4_trunks
