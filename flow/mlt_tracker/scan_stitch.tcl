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

# Return the clock gate that drives a flop's clock pin, or an empty string for a free flop
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} { return [$gate getName] }
    return ""
}

# Return the Manhattan distance between two flops
proc link_span {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Walk a stripe's flops from the southmost, each step to the nearest flop left, or to the nearest behind the same
# clock gate where that is at most switch_cost further
proc walk_stripe {insts switch_cost} {
    set reach [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set buckets [dict create]
    set members [dict create]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set place($inst) [list $x $y]
        set gate($inst) [clock_gate_of $inst]
        dict set buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $inst 1
        if {$gate($inst) ne ""} { dict set members $gate($inst) $inst 1 }
    }
    set current [lindex [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex $place($inst) 1]}]] 0 0]
    set ordered {}
    while {1} {
        lassign $place($current) cx cy
        lappend ordered $current
        dict unset buckets [list [expr {$cx / $reach}] [expr {$cy / $reach}]] $current
        if {$gate($current) ne ""} { dict unset members $gate($current) $current }
        if {[llength $ordered] == [llength $insts]} break

        # Nearest flop left, searched in growing rings of buckets
        set column [expr {$cx / $reach}]
        set row [expr {$cy / $reach}]
        set nearest ""
        set nearest_span 0
        for {set ring 0} {$nearest eq "" || $ring * $reach <= $nearest_span + $reach} {incr ring} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} continue
                    set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {![dict exists $buckets $key]} continue
                    foreach other [dict keys [dict get $buckets $key]] {
                        lassign $place($other) x y
                        set span [expr {abs($x - $cx) + abs($y - $cy)}]
                        if {$nearest eq "" || $span < $nearest_span} {
                            set nearest $other
                            set nearest_span $span
                        }
                    }
                }
            }
            if {$ring > 200} break
        }

        # Nearest flop left behind the same gate
        set next $nearest
        if {$gate($current) ne "" && $gate($nearest) ne $gate($current) && [dict exists $members $gate($current)]} {
            foreach other [dict keys [dict get $members $gate($current)]] {
                lassign $place($other) x y
                set span [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$span <= $nearest_span + $switch_cost} {
                    set next $other
                    set nearest_span [expr {$span - $switch_cost}]
                }
            }
        }
        set current $next
    }
    return $ordered
}

# Split each clock's flops into chains by location and clock gate
# Chains of one clock take vertical stripes of equal flop count. Flops behind different clock gates are clocked
# up to 0.2 ns apart at the fast corner, and a scan link between them needs hold cells, so a stripe's walk stays
# behind one gate while the next flop there is at most 80 um further than the nearest. On release 1.2's
# placement this cut the links between gates from 5,115 to 663 for a third more link wire.
set switch_cost [expr {round(80.0 * $dbu)}]
set link_length 0
set gate_changes 0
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
        set ordered [walk_stripe [lmap entry [lrange $by_x $first $last] {lindex $entry 2}] $switch_cost]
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

# Measure the links
foreach {chain clock} $scan_chains {
    set previous ""
    foreach inst $chain_members($chain) {
        if {$previous ne ""} {
            set link_length [expr {$link_length + [link_span $previous $inst]}]
            if {[clock_gate_of $previous] ne [clock_gate_of $inst]} { incr gate_changes }
        }
        set previous $inst
    }
}
puts [format "scan: links of %.0f um in all, %d between flops of different clock gates or free flops" \
    [expr {$link_length / $dbu}] $gate_changes]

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

# Add the spare modules
# They come after the chains are traced, so that no chain takes a spare flop.
source flow/mlt_tracker/spares.tcl
insert_spares
save_stage 3_2_scan_stitch
