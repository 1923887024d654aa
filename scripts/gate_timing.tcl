# Clock gate enable timing
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "gate timing: FAIL no database is open; run openroad -db DATABASE -exit scripts/gate_timing.tcl"
    exit 1
}
set corner [expr {[info exists ::env(GATE_TIMING_CORNER)] ? $::env(GATE_TIMING_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    puts "gate timing: FAIL unknown corner $corner"
    exit 1
}
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Time one corner with its grade
# Setup of each enable is read at the slow corner and hold at the fast one, each in a session of its own.
set ::clock_tree_built 1
read_corners $corner
read_constraints func $corner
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
    if {[info exists rc_scale($corner)]} { adjust_rc {*}$rc_scale($corner) }
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] gate_timing_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "gate timing: $corner corner, extracted wires of the routed database"
} else {
    estimate_parasitics -placement
    puts "gate timing: $corner corner, estimated wires, because the database is not routed"
}
sta::worst_slack_cmd max

# Count the delay cells that drive an enable, back through buffers and delay cells
proc enable_delay_cells {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
            incr count
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Read the clock gating check at each gate's enable
# The gate's clock arrives ahead of its registers' clocks, so its enable has less of the cycle than their data.
set failures 0
set gates 0
set worst ""
set delay_cells 0
set rows {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    incr gates
    set name [string map {\\ {}} [$inst getName]]
    set pin [get_pins $name/GATE]
    set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "gate timing: FAIL no $check path reaches $name/GATE"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock_pin [get_pins $name/CLK]
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise [expr {$corner eq "slow" ? "min" : "max"}]]
    set clock_time [expr {$clock_path eq "NULL" ? "-" : [format %.3f [sta::time_sta_ui [$clock_path arrival]]]}]
    set cells [enable_delay_cells [$inst findITerm GATE]]
    incr delay_cells $cells
    lappend rows [list $slack $name $start $clock_time $cells]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0.0} { incr failures }
}
if {$gates == 0} {
    puts "gate timing: FAIL the database has no clock gate"
    exit 1
}

# Report the gates from the worst slack
set label [expr {$check eq "max" ? "setup" : "hold"}]
puts [format "gate timing: %-52s %8s %8s %6s  %s" gate "$label ns" "clock ns" delays "from"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name start clock_time cells
    puts [format "gate timing: %-52s %8.4f %8s %6d  %s" $name $slack $clock_time $cells $start]
}
puts [format "gate timing: %d gates, worst %s slack %.4f ns at the %s corner, %d delay cells on the enables" \
    $gates $label $worst $corner $delay_cells]
if {$failures} {
    puts "gate timing: FAIL $failures gates"
    exit 1
}
puts "gate timing: PASS"
