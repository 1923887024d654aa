# Tracker floorplan
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/pins.tcl
set_thread_count $threads

# Read the netlist
read_views
read_corners slow
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints func slow

# Remove synthesis buffers
remove_buffers

# Give each tied pin its own tie cell
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Measure the cells
# Flops are counted at the size of their scan twins, which replace them before placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_flop_map $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr logic_cells
    }
}
puts [format "floorplan: %d logic cells, %.0f um2 with scan flops, macros %.0f um2" $logic_cells $cell_area $macro_area]

# Size the core
# The core is the outline frozen at RTL freeze. The synthesized size is printed beside it for comparison.
set core_area [expr {($cell_area * $route_growth + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
puts [format "floorplan: the synthesized cells give a core of %.2f x %.2f um" $core_width $core_height]
lassign $frozen_core core_width core_height
lassign $frozen_die die_width die_height

# Centre the core in the die on the row grid
# The rows start on a whole row height from the die's origin, or the floorplan drops a row, so the south
# margin is two rows (7.56 um) and the north margin the 5.64 um left.
set margin_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set margin_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Place the memories
source flow/mlt_tracker/macro_place.tcl

# Cut rows under the memories and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
suppress_message PPL 70
set pin_groups [read_pin_order $pin_order_file]
set x_left $margin_x
set x_right [expr {$margin_x + $core_width}]
set y_north $die_height
place_pin_row [dict get $pin_groups south_west] $pin_layer_vertical {*}$peak_pin_span 0
place_pin_row [dict get $pin_groups south_centre] $pin_layer_vertical {*}$clock_pin_span 0
place_pin_row [dict get $pin_groups south_east] $pin_layer_vertical [expr {[lindex $clock_pin_span 1] + 40}] [expr {$x_right - 0.05 * $core_width}] 0

# Keep the north pins in the gap between the memory stacks
set north_pins [dict get $pin_groups north_centre]
set north_span [expr {6.0 * [llength $north_pins]}]
set north_centre [expr {($point_stack_east + $gate_stack_west) / 2}]
place_pin_row $north_pins $pin_layer_vertical [expr {$north_centre - $north_span / 2}] [expr {$north_centre + $north_span / 2}] $y_north

# Save
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "logic_cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.2f %.2f\ndie_um %.2f %.2f" \
    $logic_cells $cell_area $macro_area $core_width $core_height $die_width $die_height]
close $report
save_stage 2_1_floorplan
