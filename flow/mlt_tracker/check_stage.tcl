# Landing checks on a placed database
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads
set failures 0

# Open the database at the slow corner
set database $::env(CHECK_DATABASE)
read_corners slow
read_db $database
read_constraints func slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report a failed check and count it
proc failed {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Check the constraints cover every endpoint
set setup_report $build_dir/reports/check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set channel [open $setup_report]
set lines [split [string trim [read $channel]] \n]
close $channel

# Accept unclocked registers only on spare flops
# A spare flop's clock is tied low until a fix uses it, so check_setup lists its clock pin as unclocked.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { incr spare_flops }
}
set findings {}
set unclocked_spares 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        if {[string trim $line] ne ""} { lappend findings $line }
        continue
    }
    set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
    set others {}
    foreach pin $pins {
        if {![regexp {^\s+spare_\S+/CLK$} $pin]} { lappend others $pin }
    }
    if {[llength $pins] != $count || [llength $others]} {
        lappend findings $line {*}$others
        set unclocked_spares [expr {$count - [llength $others]}]
    } else {
        set unclocked_spares $count
    }
    incr index $count
}
puts "check: $unclocked_spares of the $spare_flops spare flops listed as unclocked"
if {$unclocked_spares != $spare_flops} {
    failed "check_setup lists $unclocked_spares unclocked spare flops of $spare_flops"
}
if {[llength $findings]} {
    puts [join $findings \n]
    failed "check_setup reports problems, see $setup_report"
} else {
    puts "check: check_setup is clean apart from the spare flops"
}

# Check the macros are placed inside the core on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { failed "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failed "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { failed "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            failed "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin is on its net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 10} { failed "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
        }
    }
}
if {$open_pins > 10} { failed "[expr {$open_pins - 10}] more supply pins are open" }
puts "check: supply pins checked"

# Check the grid is connected
# Cells are not legalised yet, so only the grid's own shapes are checked here; detailed placement checks each cell.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { failed "grid $net: $message" }
}

if {$failures} {
    error "check: $failures checks failed on $database"
}
puts "check: all checks passed on $database"
