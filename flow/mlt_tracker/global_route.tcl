# Tracker global route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/mlt_tracker/memory.tcl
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

# Return the channel between each pair of facing memories as {x_min y_min x_max y_max} in um
proc memory_channels {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set channels {}
    foreach upper [memory_instances] {
        if {[$upper getOrient] ne "R0"} continue
        set upper_box [$upper getBBox]
        foreach lower [memory_instances] {
            if {[$lower getOrient] ne "MX"} continue
            set lower_box [$lower getBBox]
            if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box yMax] >= [$upper_box yMin]} continue
            if {[$upper_box yMin] - [$lower_box yMax] > 200 * $dbu} continue
            lappend channels [list [expr {double([$upper_box xMin]) / $dbu}] [expr {double([$lower_box yMax]) / $dbu}] \
                [expr {double([$upper_box xMax]) / $dbu}] [expr {double([$upper_box yMin]) / $dbu}]]
        }
    }
    return $channels
}

# Give the memory channels more of Metal3
# Every net into a channel crosses its mouth on the horizontal layers, and the channel holds few cells, so Metal3
# there needs less room for pin access than over the rows. With the rows' adjustment the lower gate channel's
# mouth stayed a few tracks short. The region reaches 30 um past each end of the channel and one routing cell
# above and below it.
set channel_adjustment 0.2
set mouth 30.0
set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach channel [memory_channels] {
    lassign $channel x_min y_min x_max y_max
    set channel [list [expr {max($x_min - $mouth, double([$die xMin]) / $die_dbu)}] [expr {$y_min - 8.0}] \
        [expr {min($x_max + $mouth, double([$die xMax]) / $die_dbu)}] [expr {$y_max + 8.0}]]
    set_global_routing_region_adjustment $channel -layer Metal3 -adjustment $channel_adjustment
    puts "flow: Metal3 adjustment $channel_adjustment in the memory channel $channel"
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
