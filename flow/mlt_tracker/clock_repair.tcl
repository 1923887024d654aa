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
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the constraints again
# Port budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints func slow
free_scan_controls

# Widen the hold window at the memory inputs
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] [get_pins *.u_ram/A_CLK]

# Legalise before the first estimate
# detailed_placement sets every cell to its row's orientation and so undoes the placement stage's mirroring, which
# cost the read mux 0.07 ns. The repair therefore starts from the orientation that the later stages keep.
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Repair setup, then hold, at both corners, and legalise
# repair_timing times its new and resized cells where they overlap, and legalising them has cost one path up to
# 0.64 ns. The session's timing does not see a legalisation until the wires are estimated again, so each pass is
# read only after that, and the passes repeat until the legal placement meets both checks.
# Repair buffer chains are left in place here: removing them after the tree cost 0.56 ns of setup slack.
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics -placement
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "clock repair: pass %d legalised, worst setup %.4f ns, worst hold %.4f ns" $pass $setup_slack $hold_slack]
    if {$setup_slack >= 0.0 && $hold_slack >= 0.0} break
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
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
