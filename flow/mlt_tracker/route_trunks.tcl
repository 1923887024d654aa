# Tracker clock trunk route
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/routed.tcl
source flow/mlt_tracker/trunks.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set input [expr {[info exists ::env(TRUNK_INPUT)] ? $::env(TRUNK_INPUT) : "5_1_grt"}]
set output [expr {[info exists ::env(TRUNK_OUTPUT)] ? $::env(TRUNK_OUTPUT) : "5_2_trunks"}]

# Route the clock trunks alone
# The router reads the design once a session, so the trunks that run below Metal4 beyond pin access are routed
# again in a session of their own, as are the signals later.
if {![info exists ::env(TRUNK_ROUTE_AGAIN)]} {
    read_db $build_dir/$input.odb
    set_routing_layers -signal $routing_layers -clock $clock_layers

    # Route globally again after an ECO
    # The ECO's placement changes leave every wire stale, so all of them are removed and new guides are made.
    if {[info exists ::env(TRUNK_GLOBAL_ROUTE)]} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/${output}_congestion.rpt \
            -allow_congestion -verbose
        repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        global_connect
    }

    route_trunks_alone $build_dir/reports/${output}_drc.rpt
    save_stage $output
    set strays [stray_trunks]
    puts "trunks: [llength $strays] trunks run below Metal4 beyond pin access"
    if {[llength $strays]} {
        exec env TRUNK_ROUTE_AGAIN=1 TRUNK_OUTPUT=$output openroad -no_init -no_splash -exit \
            flow/mlt_tracker/route_trunks.tcl >@ stdout 2>@ stderr
    }
    exit
}

# Route the stray trunks again
read_db $build_dir/$output.odb
set_routing_layers -signal $routing_layers -clock $clock_layers
set strays [stray_trunks]
foreach net $strays { puts "trunks: routing [$net getName] again" }
route_trunks_alone $build_dir/reports/${output}_again_drc.rpt $strays
save_stage $output
puts "trunks: [llength [stray_trunks]] trunks still run below Metal4 beyond pin access"
