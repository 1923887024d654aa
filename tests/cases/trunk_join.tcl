# Trunk joined below Metal4
source flow/mlt_tracker/setup.tcl
source flow/lib/clock.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "trunk join: FAIL no database is open"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Read the options
# TRUNK_JOIN=0 leaves the joining wire out, and TRUNK_JOIN_DB keeps the database that the check reads.
set join [expr {![info exists ::env(TRUNK_JOIN)] || $::env(TRUNK_JOIN)}]
set top [[[ord::get_db_tech] findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set longest [expr {round(14.0 * $dbu)}]

# Return the centres of a group's Metal3 boxes
proc metal3_centres {group} {
    set centres {}
    foreach box [dict get $group boxes] {
        lassign $box level x_min y_min x_max y_max
        if {$level == 3} { lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] }
    }
    return $centres
}

# Pick the longest join within 14 um between two pins of a clean trunk
set best {}
set best_length 0
foreach net [trunk_nets] {
    if {[llength [trunk_faults $net]]} continue
    set pins [trunk_pin_shapes $net $top]
    set landings {}
    foreach group [trunk_lower_groups $net $top $pins] {
        if {[llength [dict get $group pins]] != 1 || ![dict get $group up]} continue
        lappend landings [list [lindex $pins [dict get $group pins] 0] [metal3_centres $group]]
    }
    for {set first 0} {$first < [llength $landings]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $landings]} {incr second} {
            lassign [lindex $landings $first] first_pin first_centres
            lassign [lindex $landings $second] second_pin second_centres
            if {$first_pin eq $second_pin} continue
            foreach start $first_centres {
                foreach end $second_centres {
                    set length [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]
                    if {$length > $longest || $length <= $best_length} continue
                    set best [list $net $first_pin $second_pin $start $end]
                    set best_length $length
                }
            }
        }
    }
}
if {![llength $best]} {
    puts "trunk join: FAIL no clean trunk has two pin landings within 14 um"
    exit 1
}
lassign $best net first_pin second_pin start end
set name [$net getName]
puts [format "trunk join: %s, pins %s and %s, landings %.2f um apart" $name $first_pin $second_pin \
    [expr {double($best_length) / $dbu}]]

# Join the two landings on Metal3
if {$join} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
    $encoder addPoint {*}$start
    if {[lindex $start 0] != [lindex $end 0] && [lindex $start 1] != [lindex $end 1]} {
        $encoder addPoint [lindex $end 0] [lindex $start 1]
    }
    $encoder addPoint {*}$end
    $encoder end
    puts "trunk join: Metal3 wire added from ([join $start {, }]) to ([join $end {, }])"
} else {
    puts "trunk join: database left as it is"
}

# Write the database for the check
if {[info exists ::env(TRUNK_JOIN_DB)]} {
    set database $::env(TRUNK_JOIN_DB)
} else {
    close [file tempfile database /tmp/trunk_join.odb]
}
write_db $database
puts "trunk join: running scripts/clock_trunks.tcl on $database"
catch {exec openroad -no_init -exit -db $database scripts/clock_trunks.tcl 2>@1} output
if {![info exists ::env(TRUNK_JOIN_DB)]} { file delete $database }
foreach line [split $output \n] {
    if {[string first "clock trunks: FAIL $name " $line] == 0 || [regexp {^clock trunks: (PASS|[0-9]+ failures)} $line]} {
        puts $line
    }
}

# Judge the check's report on the net
set reported [expr {[string first "clock trunks: FAIL $name joins " $output] >= 0}]
set mentioned [expr {[string first "clock trunks: FAIL $name " $output] >= 0}]
if {$join && !$reported} {
    puts "trunk join: FAIL the check did not report the join on $name"
    exit 1
}
if {!$join && $mentioned} {
    puts "trunk join: FAIL the check reported $name without the join"
    exit 1
}
puts "trunk join: PASS"
