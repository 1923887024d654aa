# Tracker clock trunk route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/routed.tcl
source flow/mlt_tracker/trunks.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# Route the clock trunks alone
# The router reads the design once a session, so the trunks that run below Metal4 beyond pin access are routed
# again in a session of their own, as are the signals later.
if {![info exists ::env(TRUNK_ROUTE_AGAIN)]} {
    read_db $build_dir/5_1_grt.odb
    set_routing_layers -signal $routing_layers -clock $clock_layers
    route_trunks_alone $build_dir/reports/5_2_trunks_drc.rpt
    save_stage 5_2_trunks
    set strays [stray_trunks]
    puts "trunks: [llength $strays] trunks run below Metal4 beyond pin access"
    if {[llength $strays]} {
        exec env TRUNK_ROUTE_AGAIN=1 openroad -no_init -no_splash -exit flow/mlt_tracker/route_trunks.tcl >@ stdout 2>@ stderr
    }
    exit
}

# Route the stray trunks again
read_db $build_dir/5_2_trunks.odb
set_routing_layers -signal $routing_layers -clock $clock_layers
set strays [stray_trunks]
foreach net $strays { puts "trunks: routing [$net getName] again" }
route_trunks_alone $build_dir/reports/5_2_trunks_again_drc.rpt $strays
save_stage 5_2_trunks
puts "trunks: [llength [stray_trunks]] trunks still run below Metal4 beyond pin access"
