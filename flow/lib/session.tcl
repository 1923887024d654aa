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
