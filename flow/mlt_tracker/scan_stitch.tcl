# Scan chain stitching
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/scan.tcl
set_thread_count $threads

# Open the placed database
open_stage $build_dir/3_1_global_place.odb slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
foreach {chain clock} $scan_chains {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![info exists flops($clock)]} { error "[$inst getName] is clocked from '$clock', which no chain takes" }
    lappend flops($clock) $inst
}

# Split each clock's flops into chains by location
# Chains of one clock take vertical stripes of equal flop count, and each stripe is walked in rows of 20 um,
# alternating direction, so that the shift wires stay short.
set band [expr {20.0 * $dbu}]
foreach clock [array names flops] {
    set chain_ids {}
    foreach {chain chain_clock} $scan_chains {
        if {$chain_clock eq $clock} { lappend chain_ids $chain }
    }
    set by_x {}
    foreach inst $flops($clock) {
        lappend by_x [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set stripes [llength $chain_ids]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $total / $stripes}]
        set last [expr {($stripe + 1) * $total / $stripes - 1}]
        set keyed {}
        foreach entry [lrange $by_x $first $last] {
            lassign $entry x y inst
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $key $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
        set chain_members([lindex $chain_ids $stripe]) $ordered
    }
}

# Keep a synchronizer's first stage and port registers off the end of a chain
# A first stage that also drove scan_out would feed more than its second stage, which the crossing check rejects.
# A flop that drives an output port would put two ports on one net.
foreach chain [array names chain_members] {
    set members $chain_members($chain)
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        set net [[$inst findITerm Q] getNet]
        if {![feeds_one_flop $inst] && ($net eq "NULL" || ![llength [port_names $net]])} break
    }
    if {$index < 0} { error "chain $chain has no flop that may end it" }
    set tail [lindex $members $index]
    set chain_members($chain) [concat [lreplace $members $index $index] [list $tail]]
}

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drive every scan enable from scan_en
set enable [port_net scan_en]
foreach clock [array names flops] {
    foreach inst $flops($clock) {
        [$inst findITerm SCE] connect $enable
    }
}

# Stitch the chains
foreach {chain clock} $scan_chains {
    set members $chain_members($chain)
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_${chain}_[llength $members]_[$inst getId]"]
            [$inst findITerm Q] connect $net
        }
    }

    # Move scan_out off its tie cell onto the last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
}

# Report the chains
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
set traced [trace_chains [expr {[llength $scan_chains] / 2}]]
foreach {chain clock} $scan_chains {
    set members [lindex $traced $chain]
    if {[llength $members] != [llength $chain_members($chain)]} { error "chain $chain traces to [llength $members] flops" }
    puts $report "$chain $clock [llength $members] [lindex $members 0] [lindex $members end]"
}
close $report
save_stage 3_2_scan_stitch
