# Tracker hand-off views
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads
set view_dir $::env(VIEW_BUILD)
file mkdir $view_dir

# Open the final database
# Each Liberty view is written in a session with its own corner alone, because with several corners loaded the
# fast view takes the slow clock-to-output times.
set view [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "abstract"}]
set ::clock_tree_built 1
if {$view eq "abstract"} {
    read_corners slow
} else {
    read_corners $view
}
read_db $build_dir/6_final.odb
read_constraints func [expr {$view eq "abstract" ? "slow" : $view}]

# Write the abstract, netlist, parasitics and constraints
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mlt_tracker.lef
    write_verilog $view_dir/mlt_tracker.v
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $view_dir/mlt_tracker.spef
    write_sdc -no_timestamp $view_dir/mlt_tracker_func.sdc
    puts "views: wrote the abstract, netlist, parasitics and constraints in $view_dir"
    exit
}

# Write one corner's timing model
read_spef $view_dir/mlt_tracker.spef
write_timing_model -library_name mlt_tracker_$view $view_dir/mlt_tracker_$view.lib
puts "views: wrote $view_dir/mlt_tracker_$view.lib"
