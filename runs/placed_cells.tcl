# Placed cells by kind
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set block [ord::get_db_block]

# Read the synthesized instance names
# Names are compared without escapes, because the netlist and the database escape brackets differently.
set synthesized [dict create]
set channel [open $build_dir/1_synth.v r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(sg13g2_\S+)\s+(\S+)\s+\($} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $channel
puts "placed cells: [dict size $synthesized] standard cells in $build_dir/1_synth.v"

# Return the input pins that an instance drives
proc driven_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend pins $load }
        }
    }
    return $pins
}

# Return whether a flop's clock passes a clock gate
# The search runs back from the clock pin through the tree's buffers to a gate or the clock port.
proc clock_gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Return the kind of endpoint that a hold cell delays
# The search runs forward through buffers and logic to the first flop, clock gate, memory or port.
proc hold_endpoint {inst} {
    set ends {}
    set data_flops {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                lappend ends port
            }
        }
        foreach pin [driven_pins $current] {
            set load [$pin getInst]
            set master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock]} {
                lappend ends memory
            } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} {
                lappend ends [[$pin getMTerm] getName]
                if {[[$pin getMTerm] getName] eq "D"} { lappend data_flops $load }
            } elseif {![dict exists $seen [$load getName]]} {
                dict set seen [$load getName] 1
                lappend queue $load
            }
        }
    }
    if {"memory" in $ends} { return "memory input" }
    if {"D" in $ends} {
        set gated 0
        foreach flop $data_flops { incr gated [clock_gated $flop] }
        if {$gated == [llength $data_flops]} { return "flop data input, register behind a clock gate" }
        if {$gated == 0} { return "flop data input, free register" }
        return "flop data input, gated and free registers"
    }
    if {"SCD" in $ends} { return "flop scan input" }
    if {"RESET_B" in $ends} { return "flop reset input" }
    if {"port" in $ends} { return "output port" }
    return "other endpoint [lsort -unique $ends]"
}

# Return the kind of a tie cell from its load
proc tie_load {inst} {
    set pins [driven_pins $inst]
    if {[llength $pins] != 1} { return "shared tie" }
    set pin [lindex $pins 0]
    set name [[$pin getMTerm] getName]
    if {[[[$pin getInst] getMaster] isBlock]} {
        if {[string match A_BIST_* $name]} { return "memory BIST input" }
        if {[string match A_BM* $name]} { return "memory bit mask" }
        return "memory $name"
    }
    if {$name eq "RESET_B"} { return "reset pin of a flop without reset" }
    return "logic input $name"
}

# Sort every instance into one kind
# The clock tree is recognised by the names that the tree builder and the flow give its cells, the repair
# buffers by the resizer's prefixes.
set kinds [dict create]
set kept [dict create]
set details [dict create]
set kind_area [dict create]
set detail_area [dict create]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set filler 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* $master_name] || [string match sg13g2_fill* $master_name]} {
        incr filler
        continue
    }
    incr placed
    set detail ""
    if {[string match spare_* $name] && [string match sg13g2_tie* $master_name]} {
        set kind "spare ties"
    } elseif {[string match spare_* $name]} {
        set kind "spare cells"
        if {[string match sg13g2_*df* $master_name]} {
            set detail "flops"
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            set detail "diodes"
        } else {
            set detail "gates"
        }
    } elseif {[dict exists $synthesized $name]} {
        set kind "synthesized"
        dict set kept $name 1
        if {$master_name ne [dict get $synthesized $name]} { set detail "resized or swapped to scan" }
    } elseif {[string match sg13g2_tie* $master_name]} {
        set kind "tie cells"
        set detail [tie_load $inst]
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind "antenna diodes"
    } elseif {[string match sg13g2_dlygate* $master_name] || [string match hold* $name]} {
        set kind "hold cells"
        set detail [hold_endpoint $inst]
    } elseif {[regexp {^(clkbuf_|delaybuf_)} $name]} {
        set kind "clock tree"
        set detail "tree buffers"
    } elseif {[string match clkload* $name]} {
        set kind "clock tree"
        set detail "balancing loads"
    } elseif {[regexp {^clock_(branch|leaf)?_?buffer_} $name]} {
        set kind "clock tree"
        set detail "memory branches"
    } elseif {[string match *_clock_buffer $name]} {
        set kind "clock tree"
        set detail "clock gate feed buffers"
    } elseif {[string match trunk_slew_buffer_* $name]} {
        set kind "clock tree"
        set detail "trunk slew buffers"
    } elseif {[string match *_split_*_buffer $name]} {
        set kind "clock tree"
        set detail "fanout splits"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set kind "port buffers"
    } elseif {[string match *_channel_*_buffer $name]} {
        set kind "memory channel buffers"
    } elseif {[regexp {^place[0-9]+$} $name]} {
        set kind "repair buffers"
        set detail "global placement"
    } elseif {[regexp {^(wire|fanout|load_slew|max_cap)[0-9]+$} $name -> prefix]} {
        set kind "repair buffers"
        set detail "slew, capacitance, fanout and wire length ($prefix)"
    } elseif {[regexp {^(rebuffer|split|clone)[0-9]+$} $name -> prefix]} {
        set kind "repair buffers"
        set detail "setup ($prefix)"
    } else {
        set kind "other"
        set detail "$master_name $name"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr kinds $kind
    dict set kind_area $kind [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] + $area : $area}]
    if {$detail ne ""} {
        set key "$kind: $detail"
        dict incr details $key
        dict set detail_area $key [expr {[dict exists $detail_area $key] ? [dict get $detail_area $key] + $area : $area}]
    }
}

# Count the synthesized cells that placement removed
set removed [dict create]
dict for {name master} $synthesized {
    if {![dict exists $kept $name]} { dict incr removed $master }
}
dict for {master count} $removed {
    puts "placed cells: $count synthesized $master removed"
}

# Count the flops, spare flops apart
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr flops }
}
puts "placed cells: $flops flops and $spare_flops spare flops"

# Report cells and area in um2
set sum 0
set area_sum 0.0
puts [format "placed cells: %-62s %7s %11s" kind cells um2]
foreach kind {synthesized "tie cells" "port buffers" "repair buffers" "memory channel buffers" "clock tree" "hold cells" "antenna diodes" "spare cells" "spare ties" other} {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set area [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0}]
    incr sum $count
    set area_sum [expr {$area_sum + $area}]
    puts [format "placed cells: %-62s %7d %11.1f" $kind $count $area]
    foreach key [lsort [dict keys $details "$kind: *"]] {
        puts [format "placed cells:     %-58s %7d %11.1f" [string range $key [string length "$kind: "] end] \
            [dict get $details $key] [dict get $detail_area $key]]
    }
}
puts [format "placed cells: %-62s %7d %11.1f" total $sum $area_sum]
puts "placed cells: $placed standard cells placed, $filler fill cells not counted"
if {$sum != $placed || [dict exists $kinds other]} {
    error "placed cells: the kinds do not account for every placed cell"
}
