# Tracker detailed placement
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the repaired database
open_stage $build_dir/3_3_repair.odb slow

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Connect the supplies of new cells and check the grid reaches each one
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 3_4_place
