# Tracker finish
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/notch.tcl
set_thread_count $threads

# Open the routed database with its trunks repaired
read_db $build_dir/5_4_trunks.odb

# Fill the rows
# Only filler cells are used, because the kit's decap cells break a Metal1 rule next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Close same-net notches on the signal layers
# The kit's deck measures spacing corner to corner inside one net, and the router does not, so a jog of a few
# nanometres at a via landing can leave a notch below 0.21 um. Each is closed by a patch of its own net, and
# the layers are read again to show that none is left.
set notch_dir $build_dir/notch
file mkdir $notch_dir
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set block [ord::get_db_block]
notch_write_shapes {2 3 4 5} $notch_dir/rules.txt $notch_dir/shapes.txt
exec $python flow/mlt_tracker/notch_fill.py $notch_dir/rules.txt $notch_dir/shapes.txt --fills $notch_dir/fills.txt >@ stdout 2>@ stderr
set fills [open $notch_dir/fills.txt]
while {[gets $fills line] >= 0} {
    lassign $line net_id level x_min y_min x_max y_max
    set net [odb::dbNet_getNet $block $net_id]
    notch_add_patch $net $level $x_min $y_min $x_max $y_max
    puts "finish: patched [$net getName] on level $level at $x_min $y_min $x_max $y_max"
}
close $fills
notch_write_shapes {2 3 4 5} $notch_dir/rules.txt $notch_dir/shapes_filled.txt
exec $python flow/mlt_tracker/notch_fill.py $notch_dir/rules.txt $notch_dir/shapes_filled.txt >@ stdout 2>@ stderr

# Write the final database, DEF and netlists
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
report_design_area
puts "flow: wrote $build_dir/6_final.odb"
