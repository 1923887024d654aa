# Tracker power grid
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the scan netlist
open_stage $build_dir/2_2_scan.odb slow

# Connect supplies
# The memories' array supply VDDARRAY! joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_ram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_ram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_ram} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pitch the straps to the core
# The core takes a whole number of pitches near top_strap_pitch, so that the straps lie evenly about its middle.
set block [ord::get_db_block]
set core_width [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}]
set strap_pitch [expr {floor($core_width / round($core_width / $top_strap_pitch) * 100.0) / 100.0}]
puts [format "pdn: TopMetal1 straps at a pitch of %.2f um over a core %.2f um wide" $strap_pitch $core_width]

# Build the cell grid
# TopMetal1 straps carry the supply across the core and are the block's supply pins; TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the memory grid
# The memories' supply pins run upright on Metal4, which the cell grid never reaches, so Metal5 straps cross them.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0 -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage 2_3_pdn
