# Clock tree figures
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "clock tree: FAIL no database is open; run openroad -db DATABASE -exit scripts/clock_tree.tcl"
    exit 1
}
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "slow"}]
if {![info exists clock_slew_target($corner)]} {
    puts "clock tree: FAIL no clock transition target for the $corner corner"
    exit 1
}

# Time the tree at one corner
# A routed database is timed on its extracted wires, scaled to the corner, and an earlier one on estimated
# Metal4 clock wires.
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
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "clock tree: $corner corner, extracted wires of the routed database"
} else {
    set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
    estimate_parasitics -placement
    puts "clock tree: $corner corner, estimated clock wires, because the database is not routed"
}
sta::worst_slack_cmd max
set scene [sta::cmd_scene]

# Read the workload's activity of each clock gate, where a sign-off run's activity file is given
# Without it, every clock gate is taken as always open, so the power figure is an upper bound.
set gate_activity {}
if {[info exists ::env(CLOCK_ACTIVITY)]} {
    namespace eval ::so {}
    source $::env(CLOCK_ACTIVITY)
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set key "[string map {\\ {}} [$inst getName]].GCLK"
        if {![info exists ::so::activity($key)]} {
            puts "clock tree: FAIL the activity file has no figure for $key"
            exit 1
        }
        dict set gate_activity [$inst getName] $::so::activity($key)
    }
    puts "clock tree: clock gate activity from $::env(CLOCK_ACTIVITY)"
} else {
    puts "clock tree: no activity file, so every clock gate is taken as open"
}

# Return an STA pin of an instance
proc sta_pin {inst name} {
    return [get_pins "[string map {\\ {}} [$inst getName]]/$name"]
}

# Walk each tree from its port, recording every repeater with its level and gate
# A repeater's level counts the repeaters from the port down to it, clock gates included.
set repeaters {}
foreach port {clk_core clk_pose} {
    set period [get_property [get_clocks $port] period]
    set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level gate
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_sink $inst] || ![clock_repeater $inst]} continue
            set master [[$inst getMaster] getName]
            set below $gate
            if {[string match sg13g2_*lgcp* $master]} { set below [$inst getName] }
            set output "NULL"
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            set kind [expr {$output eq "NULL" || [llength [net_loads $output]] == 0 ? "load" : "repeater"}]
            if {$kind eq "repeater" && ![above_leaf_level $output]} { set kind leaf }
            lappend repeaters [list $inst $port [expr {$level + 1}] $kind $gate $period]
            if {$output ne "NULL"} { lappend queue [list $output [expr {$level + 1}] $below] }
        }
    }
}

# Set each repeater's activity: the clock's rate ahead of every gate, the gate's rate behind it
foreach entry $repeaters {
    lassign $entry inst port level kind gate period
    set activity 2.0
    set duty 0.5
    if {$gate ne "" && [dict exists $gate_activity $gate]} {
        lassign [dict get $gate_activity $gate] rate duty
        set activity [expr {$rate * $period * 1e-9}]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [sta_pin $inst [[$iterm getMTerm] getName]]
    }
    set_power_activity -pins $pins -activity $activity -duty $duty -clock [get_clocks $port]
}

# Sum each clock's repeaters by level and master
set total_power 0.0
foreach name {counts masters powers pin_caps wire_caps} { set $name {} }
foreach entry $repeaters {
    lassign $entry inst port level kind gate
    set master [[$inst getMaster] getName]
    set power [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} [$inst getName]]] $scene] 3]
    set total_power [expr {$total_power + $power}]
    set group [list $port [expr {$gate eq "" ? "free" : "gated"}] $kind $level]
    dict incr counts $group
    dict incr masters [list {*}$group $master]
    if {![dict exists $powers $group]} { dict set powers $group 0.0 }
    dict set powers $group [expr {[dict get $powers $group] + $power}]
    if {$kind eq "load"} continue
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { set net [sta::find_net [string map {\\ {}} [[$other getNet] getName]]] }
    }
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
    dict set pin_caps $group [expr {([dict exists $pin_caps $group] ? [dict get $pin_caps $group] : 0.0) + $pin_cap}]
    dict set wire_caps $group [expr {([dict exists $wire_caps $group] ? [dict get $wire_caps $group] : 0.0) + $wire_cap}]
}

# Report the tree by level
puts [format "%-8s %-6s %-8s %5s %6s %-40s %9s %9s %9s" clock branch kind level cells masters "pins pF" "wires pF" "mW"]
foreach group [lsort -dictionary [dict keys $counts]] {
    set names {}
    foreach key [lsort [dict keys $masters]] {
        if {[lrange $key 0 3] eq $group} { lappend names "[string map {sg13g2_ {}} [lindex $key 4]] [dict get $masters $key]" }
    }
    set pin_cap [expr {[dict exists $pin_caps $group] ? [dict get $pin_caps $group] * 1e12 : 0.0}]
    set wire_cap [expr {[dict exists $wire_caps $group] ? [dict get $wire_caps $group] * 1e12 : 0.0}]
    puts [format "%-8s %-6s %-8s %5d %6d %-40s %9.3f %9.3f %9.3f" {*}$group [dict get $counts $group] [join $names ", "] \
        $pin_cap $wire_cap [expr {[dict get $powers $group] * 1e3}]]
}
set masters_all {}
foreach key [dict keys $masters] { dict incr masters_all [lindex $key 4] [dict get $masters $key] }
puts "clock tree: cells [llength $repeaters]: [join [lmap {name count} [lsort -stride 2 $masters_all] {list $name $count}] {, }]"
puts [format "clock tree: power %.2f mW at the %s corner, repeaters, clock gates and balancing loads" [expr {$total_power * 1e3}] $corner]

# Check the transition at every clock pin against the sizing target
# Each level is sized to the limit less the flow's margin, so that the extracted wires leave room.
set worst 0.0
set worst_pin ""
set over 0
set seen {}
set spare_flops {}
foreach pin [concat [all_registers -clock_pins] [get_pins *.u_ram/A_CLK] [get_pins -hierarchical */CLK]] {
    if {![llength [get_property $pin clocks]]} {
        if {[string match spare_* [get_full_name $pin]]} { dict set spare_flops [get_full_name $pin] 1 }
        continue
    }
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}] }
    }
    if {$slew > $clock_slew_target($corner)} {
        incr over
        if {$over <= 10} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter {direction == output}]
            puts [format "clock tree: over target %.3f ns at %s, driven by %s (%s), %d loads, %.1f fF" $slew \
                [get_full_name $pin] [get_full_name $driver] [get_property [$driver instance] ref_name] \
                [llength [get_pins -of_objects $net -filter {direction == input}]] \
                [expr {[$net capacitance $scene max] * 1e15}]]
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set repeater_worst 0.0
set repeater_pin ""
foreach entry $repeaters {
    set inst [lindex $entry 0]
    set pin [sta_pin $inst [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [sta::time_sta_ui [$vertex slew $edge max]]
            if {$slew > $repeater_worst && [lindex $entry 2] > 1} {
                set repeater_worst $slew
                set repeater_pin [get_full_name $pin]
            }
        }
    }
}
puts [format "clock tree: worst sink clock transition %.3f ns at %s, target %.3f ns, %d pins over" $worst $worst_pin \
    $clock_slew_target($corner) $over]
puts [format "clock tree: worst repeater input transition %.3f ns at %s" $repeater_worst $repeater_pin]
puts "clock tree: [dict size $spare_flops] spare flops with a tied clock, not clock sinks"
# Judge the targets on the clock tree stage's database only
# The routed tree is judged by sign-off against the limits themselves, so here it is only read.
if {$routed} {
    puts "clock tree: reading only, because the database is routed"
    exit 0
}
if {$over} {
    puts "clock tree: FAIL $over clock pins over the $corner target"
    exit 1
}
puts "clock tree: PASS"
