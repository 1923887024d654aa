# Scan flop swap
# The swap runs before the power grid, because scan_replace crashes on this kit once the grid is built.
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

# Open the floorplan
open_stage $build_dir/2_1_floorplan.odb slow

# Swap every flop for its scan twin
set_dft_config -max_chains [expr {[llength $scan_chains] / 2}] -clock_mixing no_mix
scan_replace

# Count what is left unswapped
set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_flop_map $name]} { incr plain }
    if {[string match sg13g2_sdf* $name]} { incr scan }
}
puts "scan: $scan scan flops, $plain plain flops left"
if {$plain > 0} { error "scan_replace left $plain flops without a scan twin" }
save_stage 2_2_scan
