# Tracker global placement
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the grid database with both corners
open_stage $build_dir/2_3_pdn.odb $corners
set_routing_layers -signal $routing_layers

# Place
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Connect the supplies of new cells
global_connect
save_stage 3_1_global_place
