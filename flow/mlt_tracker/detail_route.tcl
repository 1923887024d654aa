# Tracker detailed route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the globally routed database
read_db $build_dir/5_1_grt.odb

# Route on the signal layers, following the guides
file mkdir $build_dir/reports
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/5_2_drt_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the routed wires
# Detailed routing changes the wires that global routing judged, so diodes are added where a net still breaks
# the rule and the router runs again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $build_dir/reports/5_2_drt_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/5_2_drt_antenna.rpt

# Connect the supplies and save
global_connect
save_stage 5_2_drt
