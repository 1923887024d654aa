# Tracker global route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the clock tree database with both corners
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb $corners
set_routing_layers -signal $routing_layers -clock $clock_layers

# Leave routing room on the lower layers
# Metal2 and Metal3 carry the pin access of every cell, so the router is given less of them to keep detailed
# routing short; Metal4 and Metal5 also carry the clock trunks and the memory straps.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
file mkdir $build_dir/reports
set congestion_report $build_dir/reports/5_1_grt_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose

# Repair on the routed estimate
# The routed estimate shows slew misses and about 0.5 ns more setup loss than placement, so the design is repaired
# once more here. The repaired placement is then routed again from scratch, because the incremental router does
# not hold the clock nets to their layers.
estimate_parasitics -global_routing
free_scan_controls
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] [get_pins *.u_ram/A_CLK]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# Repair antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas
global_connect

# Report timing on the routed estimate
# With two corners loaded the estimate is written once for each corner, as 5_1_grt_slow.spef and 5_1_grt_fast.spef.
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_1_grt
