# Hold paths through each hold cell
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl

# Open the final database at the fast corner
# The parasitics are the views' fast SPEF of the same build, so run make views first.
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_build [expr {[info exists ::env(VIEW_BUILD)] ? $::env(VIEW_BUILD) : "build/views"}]
set report [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/hold_paths.txt"}]
read_corners fast
read_db $flow_build/6_final.odb
read_spef $view_build/mlt_tracker_fast.spef
set ::clock_tree_built 1
read_constraints func fast

# Report the shortest path through each hold cell
file delete $report
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    report_checks -through [get_pins $name/A] -path_delay min -format full_clock_expanded -digits 4 >> $report
    incr count
}
if {$count == 0} { error "hold paths: no hold cell in $flow_build/6_final.odb" }
puts "hold paths: $count paths in $report"
