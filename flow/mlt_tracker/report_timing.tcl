# Stage timing report
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open one corner and mode with its grade
# Port budgets follow the tree from the clock tree stage on, so the constraints are read with the tree flag set.
set role $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {$stage ni {3_3_repair 3_4_place}} {
    set ::clock_tree_built 1
}
read_corners $role
read_db $build_dir/$stage.odb
read_constraints $mode $role
set_routing_layers -signal $routing_layers -clock $clock_layers

# Take the global route's parasitics where the stage wrote them
set spef $build_dir/${stage}_$role.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Group the paths
# The groups are for reading only: they split the memory paths and the matcher's round loop from the rest of clk_core.
group_path -name memory_read -from [get_cells *.u_ram]
group_path -name memory_write -to [get_cells *.u_ram]
group_path -name matcher -to [get_cells u_greedy_matcher.*]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# Sum the slack of each group
proc group_figures {delay} {
    set lines {}
    foreach group [sta::path_group_names] {
        # OpenSTA's own groups with a space in their name crash find_timing_paths, so only the clocks and the groups
        # above are summed; the totals below cover every path.
        if {[llength $group] > 1 || $group eq "unconstrained"} continue
        set group_list [list $group]
        # Read each search's paths before the next one, which frees them.
        set worst [find_timing_paths -path_group $group_list -group_path_count 1 -path_delay $delay]
        if {![llength $worst]} continue
        set path_end [lindex $worst 0]
        set wns [sta::time_sta_ui [$path_end slack]]
        set endpoint [get_full_name [$path_end pin]]
        set failing [find_timing_paths -path_group $group_list -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -path_delay $delay]
        set tns 0.0
        foreach path_end $failing {
            set tns [expr {$tns + [$path_end slack]}]
        }
        lappend lines [format "%-6s %-14s wns %8.3f  tns %10.3f  failing %6d  worst %s" $delay $group \
            $wns [sta::time_sta_ui $tns] [llength $failing] $endpoint]
    }
    return $lines
}

# Report
set path [file join $build_dir reports ${stage}_${mode}_$role.txt]
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "$stage $mode $role"
foreach delay {max min} {
    foreach line [group_figures $delay] {
        puts $line
        puts $channel $line
    }
}
close $channel
report_worst_slack -max >> $path
report_tns -max >> $path
report_worst_slack -min >> $path
report_tns -min >> $path
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $path
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_design_area >> $path
puts "report: $mode mode at the $role corner of $stage in $path"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
