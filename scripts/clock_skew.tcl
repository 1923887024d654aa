# Clock skew and insertion check
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set failures 0

proc failed {message} {
    global failures
    puts "clock skew: FAIL $message"
    incr failures
}

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "clock skew: FAIL no database is open; run openroad -db DATABASE -exit scripts/clock_skew.tcl"
    exit 1
}

# Time the tree at the slow corner with its grade
# A routed database is timed on its extracted wires, scaled to the slow corner as sign-off scales them, and an
# earlier one on estimated Metal4 clock wires.
set ::clock_tree_built 1
read_corners slow
read_constraints func slow
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    if {![info exists rc_scale(slow)]} {
        puts "clock skew: FAIL the flow's setup gives no wire scaling for the slow corner"
        exit 1
    }
    adjust_rc {*}$rc_scale(slow)
    file mkdir $build_dir
    write_spef $build_dir/clock_skew.spef
    read_spef $build_dir/clock_skew.spef
    puts "clock skew: timing the extracted wires of the routed database, scaled to the slow corner ($rc_scale(slow))"
} else {
    set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
    estimate_parasitics -placement
    puts "clock skew: timing estimated clock wires, because the database is not routed"
}
sta::worst_slack_cmd max

# Collect the late rising arrival at every register and macro clock pin
# Spare flops keep their clock tied until a fix uses them, so they are counted apart and are no sinks.
set sinks [concat [all_registers -clock_pins] [get_pins *.u_ram/A_CLK]]
set spare_flops 0
foreach pin $sinks {
    if {[info exists arrival([get_full_name $pin])]} continue
    if {[string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
        incr spare_flops
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set clocks [get_property $pin clocks]
    if {$path eq "NULL" || $path eq "" || ![llength $clocks]} {
        failed "no clock reaches [get_full_name $pin]"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set time [sta::time_sta_ui [$path arrival]]
    dict lappend arrivals $clock $time
    set arrival([get_full_name $pin]) $time
}
if {![info exists arrivals]} {
    puts "clock skew: FAIL no clock pin was timed"
    exit 1
}
puts "clock skew: $spare_flops spare flops with a tied clock, not counted as sinks"

# Compare skew and insertion with the targets
dict for {clock times} $arrivals {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set line [format "%s: %d clock pins, insertion %.3f to %.3f ns, skew %.3f ns" $clock [llength $times] $earliest $latest $skew]
    if {$earliest <= 0.0} {
        failed "$line, which is no built tree"
    } elseif {$skew > $clock_skew_limit || $latest > $clock_insertion_limit} {
        failed "$line, over $clock_skew_limit ns skew or $clock_insertion_limit ns insertion"
    } else {
        puts "clock skew: ok $line"
    }
}

# Check each memory clock leads its capture flops
source flow/mlt_tracker/memory.tcl
foreach memory [memory_instances] {
    set memory_time $arrival([$memory getName]/A_CLK)
    set flop_times {}
    # Leave out a flop that no clock reaches, which has failed above
    foreach flop [capture_flops $memory] {
        set pin [string map {\\ ""} [$flop getName]]/CLK
        if {[info exists arrival($pin)]} { lappend flop_times $arrival($pin) }
    }
    set lead_min [expr {[tcl::mathfunc::min {*}$flop_times] - $memory_time}]
    set lead_max [expr {[tcl::mathfunc::max {*}$flop_times] - $memory_time}]
    set line [format "[$memory getName] clock leads its %d capture flops by %.3f to %.3f ns" [llength $flop_times] $lead_min $lead_max]
    if {$lead_min < 0.0 || $lead_max > $memory_clock_lead} {
        failed "$line, outside 0 to $memory_clock_lead ns"
    } else {
        puts "clock skew: ok $line"
    }
}

if {$failures} {
    puts "clock skew: $failures failures"
    exit 1
}
puts "clock skew: PASS"
