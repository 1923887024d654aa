# Tracker drive repair

# Return the next larger drive of a cell's function, or nothing
proc larger_master {master} {
    global dont_use_cells
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] whole base size]} { return "" }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] whole other other_size]} continue
            if {$other ne $base || $other_size <= $size} continue
            # A barred family is allowed only where the cell already belongs to it, as the scan flops do.
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern [$candidate getName]] && ![string match $pattern [$master getName]]} {
                    set barred 1
                }
            }
            if {$barred} continue
            if {$best eq "" || $other_size < $best_size} {
                set best $candidate
                set best_size $other_size
            }
        }
    }
    return $best
}

# Upsize the drivers of slow transitions
# Only the driver is changed, one drive step up, so that no net gains a buffer. Cells named in the keep list
# are left as they are. The ECO's threshold, 0.33 ns on the slow-scaled extraction and so about 0.30 ns on the
# typical one, lies well below the limit, because the next route changed single long nets by up to a third
# (0.33 to 0.47 ns at a pose clock gate's enable).
proc upsize_slew_drivers {threshold report {keep {}}} {
    set block [ord::get_db_block]
    report_check_types -max_slew -max_count 500 -digits 4 -scenes slow > $report
    set drivers [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} continue
        lassign $line pin limit slew
        if {$slew <= $threshold} continue
        set slash [string last / $pin]
        # The database keeps the brackets of flattened names escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} { error "resize: no instance for $pin" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [[$iterm getInst] getName]
            if {[dict exists $keep $driver]} {
                puts "resize: $driver is kept as it is"
                continue
            }
            dict set drivers $driver [$iterm getInst]
        }
    }
    close $channel
    set upsized 0
    dict for {name inst} $drivers {
        set master [larger_master [$inst getMaster]]
        if {$master eq ""} {
            puts "resize: $name ([[$inst getMaster] getName]) has no larger drive"
            continue
        }
        puts "resize: $name [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
        incr upsized
    }
    puts "resize: $upsized drivers upsized"
}

# Return each cell's location and master
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}

# Legalise the cells that changed since a snapshot
# Every unchanged cell is locked meanwhile, so that only new, resized and moved cells are placed. Returns the
# names of the cells that were added, resized or moved.
proc place_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set changed {}
    dict for {name state} [cell_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
    }
    return $changed
}
