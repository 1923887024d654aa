# Tracker design repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the stitched database with both corners
open_stage $build_dir/3_2_scan_stitch.odb $corners
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Free the scan controls
# The functional SDC holds scan_en and scan_mode low, and the resizer leaves constant nets alone, so they are freed
# here: the enable to every scan flop then gets its buffer tree, and the shift paths are timed.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout at both corners
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Connect the supplies of new cells
global_connect
save_stage 3_3_repair
