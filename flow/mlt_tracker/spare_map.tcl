# Tracker spare cell map
source flow/mlt_tracker/setup.tcl

set database [expr {[info exists ::env(SPARE_DATABASE)] ? $::env(SPARE_DATABASE) : "$build_dir/6_final.odb"}]
set view_dir $::env(VIEW_BUILD)
file mkdir $view_dir
set failures 0

# Report a failed check and count it
proc failed {message} {
    global failures
    puts "spare map: FAIL $message"
    incr failures
}

# Open the final database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare map: read $database"

# Sort the spare cells into their modules
# Every spare cell is spare_<module>_<cell>, and a module name may itself hold underscores, so the cell is
# matched against the module's own list and the tie cells.
set cell_names [dict keys $spare_module_cells]
set pattern "^spare_(.+)_([join $cell_names |]|tie\[0-9\]+)\$"
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set modules {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $pattern $name match module cell]} {
        failed "$name is named like a spare cell but belongs to no module"
        continue
    }
    dict lappend modules $module [list $cell $inst]
}
if {![dict size $modules]} {
    puts "spare map: FAIL $database holds no spare cells"
    exit 1
}

# Check each module's cells and masters
foreach module [dict keys $modules] {
    set found {}
    foreach entry [dict get $modules $module] {
        lassign $entry cell inst
        set master [[$inst getMaster] getName]
        if {[string match tie* $cell]} {
            if {$master ni $tie_masters} { failed "[$inst getName] is $master, not a tie cell" }
            continue
        }
        dict set found $cell 1
        if {$master ne [dict get $spare_module_cells $cell]} {
            failed "[$inst getName] is $master, not [dict get $spare_module_cells $cell]"
        }
    }
    foreach cell $cell_names {
        if {![dict exists $found $cell]} { failed "module $module has no $cell" }
    }
}

# Return the tie cell that drives a net, or an empty string
proc tie_driver {net} {
    global tie_masters
    if {[llength [$net getBTerms]]} { return "" }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    if {[[$driver getMaster] getName] ni $tie_masters} { return "" }
    return $driver
}

# Format a length in um
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Write one row for every pin of every spare cell
set pin_file $view_dir/${top}_spares.tsv
set module_file $view_dir/${top}_spare_modules.tsv
set pins [open $pin_file w]
puts $pins [join {module cell instance master state x_um y_um orient pin direction pin_x_um pin_y_um net tie tie_master level} "\t"]
set summary [open $module_file w]
puts $summary [join {module x_min_um y_min_um x_max_um y_max_um cells used ties tied_low tied_high open_diodes} "\t"]

# Tell whether a metal change has taken a spare cell
# A used cell drives a load or has an input, or a diode its pin, on a net that no tie cell drives.
proc used_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
        } elseif {[tie_driver $net] eq ""} {
            return 1
        }
    }
    return 0
}

set cell_count 0
set used_count 0
set tie_count 0
set pin_count 0
foreach module [lsort -dictionary [dict keys $modules]] {
    set entries [dict get $modules $module]
    set order {}
    foreach entry $entries {
        lassign $entry cell inst
        set rank [lsearch -exact $cell_names $cell]
        if {$rank < 0} { set rank [expr {[llength $cell_names] + [string range $cell 3 end]}] }
        lappend order [list $rank $cell $inst]
    }
    set x_min ""
    set tied_low 0
    set tied_high 0
    set open_diodes 0
    set ties 0
    set module_used 0
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry rank cell inst
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        } else {
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        if {[string match tie* $cell]} {
            incr ties
            continue
        }
        set used [used_cell $inst]
        set place [list $module $cell [$inst getName] $master [expr {$used ? "used" : "free"}] [um [$box xMin]] \
            [um [$box yMin]] [$inst getOrient]]
        incr cell_count
        incr module_used $used
        incr used_count $used
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set direction [string tolower [[$iterm getMTerm] getIoType]]
            lassign [$iterm getAvgXY] located pin_x pin_y
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            set tie_name -
            set tie_master -
            set level -
            incr pin_count

            if {$used && $net ne "NULL" && ([$iterm isOutputSignal] || [tie_driver $net] eq "")} {
                # Take a used cell's connected pin as the change made it
            } elseif {[$iterm isOutputSignal]} {
                # Check that the output is open
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    failed "[$inst getName]/$pin drives $net_name"
                }
            } elseif {$master eq $antenna_diode} {
                # Check that the diode is open
                if {$net ne "NULL"} {
                    failed "[$inst getName]/$pin is on $net_name, not open"
                } else {
                    incr open_diodes
                }
            } else {
                # Check that the input is held by a tie cell of the right polarity
                set tie [expr {$net eq "NULL" ? "" : [tie_driver $net]}]
                if {$net eq "NULL"} {
                    failed "[$inst getName]/$pin is open, not on a tie cell"
                } elseif {$tie eq ""} {
                    failed "[$inst getName]/$pin is on $net_name, not on a tie cell"
                } else {
                    set tie_name [$tie getName]
                    set tie_master [[$tie getMaster] getName]
                    set level [expr {$tie_master eq [lindex $tie_high 0] ? 1 : 0}]
                    set wanted [expr {$pin eq "RESET_B" ? 1 : 0}]
                    if {$level != $wanted} { failed "[$inst getName]/$pin is tied to $level by $tie_name" }
                    if {$level} {
                        incr tied_high
                    } else {
                        incr tied_low
                    }
                    foreach load [$net getITerms] {
                        if {![string match spare_* [[$load getInst] getName]]} {
                            failed "$tie_name also holds [[$load getInst] getName]/[[$load getMTerm] getName]"
                        }
                    }
                }
            }
            puts $pins [join [concat $place [list $pin $direction [um $pin_x] [um $pin_y] $net_name $tie_name $tie_master $level]] "\t"]
        }
    }
    incr tie_count $ties
    puts $summary [join [list $module [um $x_min] [um $y_min] [um $x_max] [um $y_max] \
        [expr {[llength $entries] - $ties}] $module_used $ties $tied_low $tied_high $open_diodes] "\t"]
}
close $pins
close $summary
puts "spare map: [dict size $modules] modules, $cell_count spare cells with $pin_count pins, $used_count of them used, $tie_count tie cells"
puts "spare map: wrote $pin_file and $module_file"

if {$failures} {
    puts "spare map: $failures checks failed"
    exit 1
}
puts "spare map: every input of a free spare cell is on a tie cell and every output open, and every unused input of a used cell is still tied"
