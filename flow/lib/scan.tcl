# Scan chain procedures

# Return the clock port that reaches a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Tell whether a flop only feeds the data pin of one other flop, as a synchronizer's first stage does
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]}]
}

# Return the names of the ports on a net
proc port_names {net} {
    set names {}
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return $names
}

# Return the scan inputs and ports that a net reaches, directly or through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] ||
                      [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Return the scan chains as traced from each scan input, as lists of instance names
# Repair may have buffered the shift nets and hold repair delayed them, so buffers and delay cells are followed.
proc trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[llength $members] < 100000} {
            set flops {}
            foreach load [scan_loads $net] {
                if {[lindex $load 0] eq "flop"} { lappend flops [lindex $load 1] }
            }
            if {[llength $flops] > 1} { error "chain $chain branches after [llength $members] flops" }
            if {![llength $flops]} {
                if {[list port "scan_out\[$chain\]"] ni [scan_loads $net]} { error "chain $chain does not reach scan_out\[$chain\]" }
                break
            }
            set inst [lindex $flops 0]
            lappend members [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
        lappend chains $members
    }
    return $chains
}
