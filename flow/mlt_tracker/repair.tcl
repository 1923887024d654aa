# Tracker design and timing repair
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the stitched database with both corners
open_stage $build_dir/3_2_scan_stitch.odb $corners
set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the scan controls
free_scan_controls

# Remove placement buffers from the memory read data
# Timing-driven global placement buffers read data nets whose flop it left far from the memory. Read data must go
# straight from DOUT to its capture flop, so those buffers are removed and the flops are moved to the pins below.
set read_buffers {}
foreach memory [memory_instances] {
    foreach pin [read_data_pins $memory] {
        set queue [list [$pin getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach load [net_loads $net] {
                set inst [$load getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend read_buffers [$inst getName]
                    lappend queue [[$inst findITerm X] getNet]
                }
            }
        }
    }
}
puts "repair: [llength $read_buffers] buffers on memory read data"
if {[llength $read_buffers]} {
    remove_buffers {*}$read_buffers
}

# Open the channels
# The hard blockages kept global placement out of the memory channels; the capture flops and repair buffers may
# now be legalised there.
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    odb::dbBlockage_destroy $blockage
    incr opened
}
puts "repair: opened $opened memory channels"

# Move each capture flop to its read data pin
# The flop goes one halo beyond the memory's pin edge, at the pin's x; detailed placement legalises it there.
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach memory [memory_instances] {
    set box [$memory getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [read_data_pins $memory] {
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$pin_y < $centre_y} {
            set y [expr {[$box yMin] - $halo - $row_height}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
            set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        }
        set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
        foreach load [net_loads [$pin getNet]] {
            set flop [$load getInst]
            if {![[$flop getMaster] isSequential]} { error "[$memory getName] read data reaches [$flop getName], not a flop" }
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "repair: moved $moved capture flops to their memory pins"

# Move each tie cell to its load
# The tie cells were placed beside their loads at the floorplan, but global placement pushed those of the memory
# pins out of the closed channels, and the capture flops have just moved. A tie cell with one load goes to that
# load's pin; detailed placement legalises it there.
set tied 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    set load_inst [[lindex $loads 0] getInst]
    if {[[$load_inst getMaster] isBlock]} {
        set box [$load_inst getBBox]
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - $halo - $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr tied
}
puts "repair: moved $tied tie cells to their loads"

# Keep the read data nets out of buffering
set read_nets [get_nets -of_objects [get_pins *.u_ram/A_DOUT*]]
set_dont_touch $read_nets
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Drive each memory channel from its mouth
split_memory_inputs $macro_channel $macro_halo sg13g2_buf_4
estimate_parasitics -placement

# Repair slew, capacitance and fanout at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Repair setup at both corners
repair_timing -setup -setup_margin 0.0 -repair_tns 100
if {[remove_buffer_chains]} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}
report_worst_slack -max
report_tns -max
report_design_area

# Release the read data nets for later stages
unset_dont_touch $read_nets

# Connect the supplies of new cells
global_connect
save_stage 3_3_repair
