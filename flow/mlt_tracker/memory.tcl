# Memory read paths

# Return the memory instances in name order
proc memory_instances {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [$block findInst $name]
    }
    return $found
}

# Return a memory's read data pins that drive a net
proc read_data_pins {memory} {
    set pins {}
    foreach iterm [$memory getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# Return the loads of a net, without its driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Return the flops that capture a memory's read data
proc capture_flops {memory} {
    set flops {}
    foreach pin [read_data_pins $memory] {
        foreach load [net_loads [$pin getNet]] {
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential]} { lappend flops $inst }
        }
    }
    return $flops
}

# Return the distance in um from a memory pin to the cells on its net
proc read_data_reach {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$pin getAvgXY] found pin_x pin_y
    set reach 0.0
    foreach load [net_loads [$pin getNet]] {
        lassign [$load getAvgXY] found x y
        set reach [expr {max($reach, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
    }
    return $reach
}
