# Tracker finish
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the routed database with its trunks repaired
read_db $build_dir/5_4_trunks.odb

# Fill the rows
# Only filler cells are used, because the kit's decap cells break a Metal1 rule next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Write the final database, DEF and netlists
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
report_design_area
puts "flow: wrote $build_dir/6_final.odb"
