# Tracker detailed placement
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the repaired database
open_stage $build_dir/3_3_repair.odb slow

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Check the capture flops sit at their memory pins
# A flop further than half the channel from its pin has left the channel, and its DOUT wire eats the read budget.
foreach memory [memory_instances] {
    set reach 0.0
    foreach pin [read_data_pins $memory] {
        set reach [expr {max($reach, [read_data_reach $pin])}]
    }
    puts [format "place: [$memory getName] read data reaches its flops within %.1f um" $reach]
    if {$reach > $macro_channel / 2} { error "[$memory getName] has a capture flop [format %.1f $reach] um from its pin" }
}

# Connect the supplies of new cells and check the grid reaches each one
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 3_4_place
