# Tracker detailed route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/trunks.tcl
set_thread_count $threads

# Open the database with the routed clock trunks
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "5_2_trunks"}]
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "5_2_drt"}]
read_db $build_dir/$input.odb
file mkdir $build_dir/reports
set_routing_layers -signal $routing_layers -clock $clock_layers
set trunk_pins [trunk_pins]
clear_pin_access

# Route the rest around the held trunks
# The router reads the design once a session, at its first run, so every run here holds the same trunks.
proc route_around_trunks {} {
    global build_dir trunk_pins output
    set held [hold_trunks $trunk_pins]
    detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
    release_trunks $held
}
route_around_trunks

# Repair antennas on the routed wires
# Detailed routing changes the wires that global routing judged, so diodes are added where a net still breaks
# the rule and the router runs again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode -ratio_margin 10
    route_around_trunks
}
check_antennas -report_file $build_dir/reports/${output}_antenna.rpt

# Connect the supplies and save
global_connect
save_stage $output
