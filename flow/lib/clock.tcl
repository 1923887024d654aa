# Clock network queries

# Tell whether an instance ends the clock network: a register, a latch or a macro
proc clock_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]}]
}

# Tell whether an instance passes the clock on: a buffer, an inverter or a clock gate
proc clock_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_*lgcp* $name]}]
}

# Return the nets of the clock network that a port drives, from the port down to the leaves
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set nets {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_sink $inst] || ![clock_repeater $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

# Tell whether a clock net lies above the leaf level, reaching no register, latch or macro
proc above_leaf_level {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_sink [$iterm getInst]]} { return 0 }
    }
    return 1
}
