# Tracker routed ECO
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/resize.tcl
set_thread_count $threads

# Open the round's routed database with both corners
# Each round runs in a process of its own, because repair_timing stops with EST-0104 in a session that has
# run a global route and then read an extraction.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "5_2_drt" : "5_3_eco_round[expr {$round - 1}]"}]
set output [expr {$round == $::env(ECO_ROUNDS) ? "5_3_eco" : "5_3_eco_round$round"}]
set ::clock_tree_built 1
open_stage $build_dir/$input.odb $corners
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Extract the routed wires at each corner
# Each corner reads the typical extraction scaled as sign-off scales it, so that the repairs aim at sign-off's
# margins.
proc read_extracted {database name} {
    global build_dir corners
    set ::env(EXTRACT_DB) $database
    foreach corner $corners {
        set ::env(EXTRACT_CORNER) $corner
        set ::env(EXTRACT_SPEF) $build_dir/${name}_$corner.spef
        exec openroad -no_init -no_splash -exit flow/mlt_tracker/extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
    unset ::env(EXTRACT_CORNER)
}
read_extracted $build_dir/$input.odb $input

# Report the routed misses
proc report_misses {label} {
    puts "eco: $label"
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
free_scan_controls
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] [get_pins *.u_ram/A_CLK]
report_misses "before round $round"

# Route the whole design again
# Detailed routing on a reloaded database moved 85 of the 568 clock nets above the leaf level onto Metal3
# between nearby pins, against 9 in a first route, so the old wires are not patched. Every wire is removed and
# the design is routed again from new guides, as in the route stages.
proc route_again {} {
    global build_dir route_adjustments antenna_diode
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt \
        -allow_congestion -verbose
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas]} break
        repair_antennas $antenna_diode -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
    global_connect
}

# Repair setup, slew and hold on the extracted wires, then route again
# Setup is repaired by sizing and pin swaps, to 0.2 ns, because the full route after a round took the repaired
# configuration read mux 0.14 to 0.19 ns below what the round had reached. New buffers are not allowed, because the
# resizer stopped with RSZ-0074 when it rebuffered a net from the guides of the incremental route. Only new and
# resized cells are legalised, so that the new route stays close to the old one. Returns the number of cells
# that changed.
proc repair_round {round hold_margin} {
    global build_dir route_adjustments
    set before [cell_states]

    # Start an incremental global route
    # repair_timing -setup crashes in GlobalRouter::addDirtyNet when it resizes a cell in a session where no
    # global route has started, so the incremental route is opened first. Its guides are discarded by the full
    # route that follows.
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Repair setup, then slew and hold
    repair_timing -setup -setup_margin 0.2 -skip_buffering -skip_buffer_removal -skip_gate_cloning
    upsize_slew_drivers 0.33 $build_dir/reports/5_3_eco_slew_round$round.rpt
    repair_timing -hold -hold_margin $hold_margin

    # Place the changed cells and close the incremental route
    set changed [llength [place_changed_cells $before]]
    global_route -end_incremental
    puts "eco: $changed cells were added, resized or moved"
    if {$changed} {
        route_again
    }
    return $changed
}

# Repair, then save
# A session with both corners carries the slow grade's derates, not the fast grade's, so the first round
# repairs hold to the margin of global route. The resizer sees no wire on the nets of its new hold buffers,
# and some of them extracted above the slew limit after the first route, so the second round upsizes those
# drivers and repairs only real hold misses, which adds few new nets.
set round_hold_margin [expr {$round == 1 ? $hold_margin : 0.0}]
set changed [repair_round $round $round_hold_margin]
save_stage $output
report_design_area

# Report the last round's result
if {$output eq "5_3_eco" && $changed} {
    read_extracted $build_dir/$output.odb $output
    report_misses "after round $round"
}
