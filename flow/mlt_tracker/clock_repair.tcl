# Tracker clock tree repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the sized tree with both corners
set ::clock_tree_built 1
open_stage $build_dir/4_2_size.odb $corners
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the constraints again
# Port budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints func slow
free_scan_controls

# Widen the hold window at the memory inputs
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] [get_pins *.u_ram/A_CLK]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Repair setup, then hold, at both corners
# Repair buffer chains are left in place here: removing them after the tree cost 0.56 ns of setup slack.
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Legalise
detailed_placement
check_placement -verbose
report_design_area

# Put the trunks on the grade's rule
# Every clock net above the leaf level gets double width and spacing, and the router keeps it on Metal4 and Metal5.
set trunks 0
foreach port {clk_core clk_pose} {
    foreach net [clock_network $port] {
        if {[above_leaf_level $net]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "clock: $trunks trunk nets on the rule clock_trunk"

# Connect the supplies of new cells
global_connect
save_stage 4_cts
