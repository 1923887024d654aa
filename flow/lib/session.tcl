# Session set-up

# Read the technology, cell and SRAM LEF
proc read_views {} {
    global tech_lef cell_lef macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
}

# Read the cell and SRAM Liberty of each corner
proc read_corners {names} {
    global macro_masters
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner [liberty_file stdcell $corner]
        foreach master $macro_masters {
            read_liberty -corner $corner [liberty_file $master $corner]
        }
    }
}

# Read one mode's constraints with the grade of one corner
# OpenSTA has no derate per corner, so a session with both corners loaded is read with the slow grade.
proc read_constraints {mode role} {
    global corner_name platform_dir
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $role SIGNOFF_CORNER $corner_name($role)] {
        set ::$name $value
        set ::env($name) $value
    }
    uplevel #0 [list source constraints/mlt_tracker_$mode.sdc]
    source $platform_dir/setRC.tcl
    puts "flow: read $mode constraints with the $role grade"
}

# Open a stage's database with its corners and constraints
proc open_stage {database corners} {
    read_corners $corners
    read_db $database
    read_constraints func slow
}

# Write a stage's database and netlist
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "flow: wrote $build_dir/$name.odb"
}

# Free the scan controls for repair
# The functional SDC holds scan_en and scan_mode low, and the resizer leaves constant nets alone, so they are freed
# for repair: the enable to every scan flop and clock gate then gets its buffer tree, and the shift paths get hold
# repair. Freed, they would also be timed at the functional period, as would each reset port's scan bypass through
# its reset_sync to every register. Those paths exist only in shift, where the budget is 20 ns, so their setup and
# recovery are left to the shift report and only their hold is repaired here. Shift times each reset port against
# its clock, so the functional mode's hold exception on the reset ports is lifted too, and their removal checks are
# repaired. Shift times scan_en from both clocks, and the pose clock's earlier arrival leaves less hold at the core's
# registers, so scan_en takes the pose clock's input delay here too.
proc free_scan_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
    set_input_delay {*}$::pose_arrival -min 0.0 -add_delay [get_ports scan_en]
    set bypassed {}
    foreach cell [all_registers -cells] {
        if {![string match u_reset_* [get_full_name $cell]]} { lappend bypassed $cell }
    }
    set_false_path -setup -from [get_ports {rst_core_n rst_pose_n}] -to $bypassed
    unset_path_exceptions -hold -from [get_ports rst_core_n]
    unset_path_exceptions -hold -from [get_ports rst_pose_n]
}

# Remove chains of repair buffers
# repair_timing can string dozens of rebuffer cells in series on one side path and then give up on it, so every
# rebuffer cell that drives or is driven by another one is removed; the caller repairs again without buffering.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set neighbours {}
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend neighbours [$iterm getInst] }
        }
        set loads [[[$inst findITerm X] getNet] getITerms]
        if {[llength $loads] == 2} {
            foreach iterm $loads {
                if {[$iterm isInputSignal]} { lappend neighbours [$iterm getInst] }
            }
        }
        foreach neighbour $neighbours {
            if {[string match rebuffer* [$neighbour getName]]} {
                lappend chained [$inst getName]
                break
            }
        }
    }
    puts "flow: [llength $chained] repair buffers stand in chains"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}
