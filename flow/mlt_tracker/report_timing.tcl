# Placement timing report
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open one corner with its grade
set role $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
read_corners $role
read_db $build_dir/$stage.odb
read_constraints func $role
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Report
set path [file join $build_dir reports ${stage}_$role.txt]
file mkdir [file dirname $path]
set delay [expr {$role eq "fast" ? "min" : "max"}]
report_worst_slack -$delay > $path
report_tns -$delay >> $path
report_checks -path_delay $delay -group_path_count 20 -fields {fanout capacitance slew} -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_design_area >> $path
puts "report: $role corner of $stage in $path"
report_worst_slack -$delay
report_tns -$delay
