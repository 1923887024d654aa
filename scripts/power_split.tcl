# Power split by unit, register group and clock tree level
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl

proc fail {message} {
    puts "power split: FAIL $message"
    exit 1
}

# Take the database and the inputs
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no database is open; run openroad -db DATABASE -exit scripts/power_split.tcl" }
if {![info exists ::env(POWER_TABLE)]} { fail "POWER_TABLE does not name an instance power table" }
set table_path $::env(POWER_TABLE)
if {![file readable $table_path]} { fail "no instance power table at $table_path" }
set activity_path [file join [file dirname [file dirname $table_path]] activity activity.tcl]
if {[info exists ::env(POWER_ACTIVITY)]} { set activity_path $::env(POWER_ACTIVITY) }
if {![file readable $activity_path]} { fail "no activity file at $activity_path" }
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/power_split"}]
set top_rtl rtl/mlt_tracker.sv
if {![file readable $top_rtl]} { fail "no $top_rtl; run the script from the repository's top folder" }
set started [clock milliseconds]

# Index the database's instances by name
# The table names instances without the database's escapes, so both sides are compared unescaped.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set inst_of($name) $inst
    set name_of($inst) $name
    set master_of($inst) [[$inst getMaster] getName]
}
puts "power split: the database holds [array size inst_of] instances"

# Read the instance power table
set channel [open $table_path r]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table_path: line 1 is not the table header: $header"
}
set line_number 1
set table_total 0.0
while {[gets $channel line] >= 0} {
    incr line_number
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "$table_path: line $line_number has [llength $fields] fields, not 6: $line" }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { fail "$table_path: line $line_number has no number in '$value'" }
    }
    if {abs($total - $internal - $switching - $leakage) > 1e-6 * abs($total) + 1e-15} {
        fail "$table_path: line $line_number: total $total is not the sum of its parts"
    }
    if {![info exists inst_of($name)]} { fail "$table_path: line $line_number: instance $name is not in the database" }
    set inst $inst_of($name)
    if {$master_of($inst) ne $cell} { fail "$table_path: line $line_number: $name is $cell in the table, $master_of($inst) in the database" }
    if {[info exists power($inst)]} { fail "$table_path: line $line_number: $name is listed twice" }
    set power($inst) [list $internal $switching $leakage $total]
    set table_total [expr {$table_total + $total}]
}
close $channel
set missing [expr {[array size inst_of] - [array size power]}]
if {$missing > 0} {
    set first ""
    foreach {name inst} [array get inst_of] {
        if {![info exists power($inst)]} { set first $name; break }
    }
    fail "$table_path leaves out $missing instances of the database, $first among them"
}
puts [format "power split: read %d instances from %s, %.4f mW in all" [array size power] $table_path [expr {$table_total * 1e3}]]

# Read the units and their output wires from the top level
proc read_lines {path} {
    set channel [open $path r]
    set lines {}
    foreach line [split [read $channel] \n] {
        regsub {//.*$} $line {} line
        lappend lines $line
    }
    close $channel
    return $lines
}
set parameters {}
set declared [dict create]
set units {}
set module ""
set unit ""
foreach line [read_lines $top_rtl] {
    if {[regexp {parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)} $line -> name value]} { dict set parameters $name $value }
    if {[regexp {^\s*(?:input|output)?\s*logic\s+((?:\[[^\]]*\]\s*)*)(\w+)\s*[,;]?\s*$} $line -> dims name]} {
        dict set declared $name $dims
        continue
    }
    if {$unit eq ""} {
        if {[regexp {^\s*(\w+)\s*#\s*\(\s*$} $line -> module]} continue
        if {[regexp {^\s*(\w+)\s+(\w+)\s*\(\s*$} $line -> module unit] ||
            ($module ne "" && [regexp {^\s*\)\s*(\w+)\s*\(\s*$} $line -> unit])} {
            lappend units $unit
            set unit_module($unit) $module
            set connections($unit) {}
        }
        continue
    }
    if {[regexp {^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$} $line -> port expression]} {
        lappend connections($unit) $port [string trim $expression]
    } elseif {[regexp {^\s*\);} $line]} {
        set unit ""
        set module ""
    }
}
if {![llength $units]} { fail "found no unit instances in $top_rtl" }

# Return the value of a bound in the source, with its parameters put in
proc source_value {text} {
    global parameters
    return [expr [string map $parameters $text]]
}

# Return the width of one element of a declared wire, the product of every dimension but the first
proc element_width {dims} {
    set width 1
    foreach {bounds high low} [lrange [regexp -all -inline {\[([^:\]]+):([^\]]+)\]} $dims] 3 end] {
        set width [expr {$width * (abs([source_value $high] - [source_value $low]) + 1)}]
    }
    return $width
}

# Map each wire that an output port drives to its unit
set unit_rows {}
foreach unit $units {
    set module $unit_module($unit)
    set path rtl/$module.sv
    if {![file readable $path]} { fail "no source $path for $unit" }
    set outputs {}
    set inputs {}
    foreach line [read_lines $path] {
        if {[regexp {^\s*(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)*(\w+)} $line -> direction port]} { lappend ${direction}s $port }
    }
    foreach {port expression} $connections($unit) {
        if {$port in $inputs && [regexp {^(\w+)$} $expression -> wire]} { set input_wire($unit.$port) $wire }
        if {$port ni $outputs || $expression eq ""} continue
        if {[regexp {^(\w+)$} $expression -> wire]} {
            if {[info exists wire_unit($wire)]} { puts "power split: $wire is driven by both $wire_unit($wire) and $unit" }
            set wire_unit($wire) $unit
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $expression -> wire index]} {
            if {![dict exists $declared $wire]} { fail "$top_rtl: $unit.$port drives $wire, which is not declared" }
            set dims [dict get $declared $wire]
            set width [element_width $dims]
            regexp {\[[^:\]]+:([^\]]+)\]} $dims -> low
            set first [expr {($index - [source_value $low]) * $width}]
            lappend wire_slices($wire) [list $first [expr {$first + $width - 1}] $unit]
        } else {
            puts "power split: left out $unit.$port, which drives the expression $expression"
        }
    }
    lappend unit_rows $unit
}
puts "power split: [llength $units] units in $top_rtl, [array size wire_unit] whole wires and [array size wire_slices] sliced wires on their outputs"

# Return the unit of a register, or an empty string
# Synthesis can name a register after the input port of the unit that reads it, as u_cost_array.win_centre for
# the window registers of u_gate_interp, so such a register goes to the unit that drives the port's wire.
proc register_unit {register bit} {
    global wire_unit wire_slices units input_wire
    set head [lindex [split $register .] 0]
    if {$head ne $register && $head in $units} {
        if {[info exists input_wire($register)]} {
            set driver [register_unit $input_wire($register) $bit]
            if {$driver ne ""} { return $driver }
        }
        return $head
    }
    if {[info exists wire_unit($register)]} { return $wire_unit($register) }
    if {[info exists wire_slices($register)]} {
        foreach slice $wire_slices($register) {
            lassign $slice first last unit
            if {$bit >= $first && $bit <= $last} { return $unit }
        }
    }
    return ""
}

# Sort the cells by kind
# The spare modules' cells, ties included, are a kind of their own, so they join no unit, clock group or logic cone.
set flops {}
set memories {}
set spares {}
foreach {name inst} [array get inst_of] {
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        lappend spares $inst
        set kind($inst) spare
    } elseif {[$master isBlock]} {
        lappend memories $inst
        set kind($inst) memory
    } elseif {[string match sg13g2_*df* $master_of($inst)]} {
        lappend flops $inst
        set kind($inst) flop
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        set kind($inst) physical
    } else {
        set kind($inst) logic
    }
}

# Name each flop's register and unit
set unmapped {}
set unit_notes {}
foreach inst [concat $flops $memories] {
    set name $name_of($inst)
    if {$kind($inst) eq "memory"} {
        set register $name
        set bit 0
    } else {
        if {![regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} { set register $name }
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $register -> register bit
    }
    set unit [register_unit $register $bit]
    set head [lindex [split $register .] 0]
    if {$unit ne "" && $head ne $register && $head ne $unit} { dict incr renamed [list $register $unit] }
    if {$unit eq ""} {
        set unit "unmapped: $register"
        dict incr unmapped $register
    }
    set register_of($inst) $register
    set unit_of($inst) $unit
    if {$unit ni $unit_rows} { lappend unit_rows $unit }
}
puts "power split: [llength $flops] flops and [llength $memories] memories, [dict size $unmapped] registers left unmapped"
set spare_flops 0
set spare_ties 0
foreach inst $spares {
    if {[string match sg13g2_*df* $master_of($inst)]} { incr spare_flops }
    if {[string match sg13g2_tie* $master_of($inst)]} { incr spare_ties }
}
puts "power split: [expr {[llength $spares] - $spare_ties}] spare cells, $spare_flops of them flops, and $spare_ties spare ties, counted apart"
dict for {register bits} $unmapped { puts "power split: unmapped register $register ($bits bits)" }
if {[info exists renamed]} {
    dict for {key bits} $renamed {
        lassign $key register unit
        puts "power split: $register ($bits bits) is named after an input port, so it counts under $unit"
        dict lappend unit_notes $unit "holds $register"
    }
}

# Walk each clock tree from its port
# A cell's level counts the cells from the port down to it, clock gates included.
foreach port {clk_core clk_pose} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    set root [$bterm getNet]
    set net_level($root) 0
    set net_gate($root) ""
    set net_driver($root) ""
    set queue [list $root]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            set clock_of_net($net) $port
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$kind($inst) in {flop memory}} {
                    if {$pin ni {CLK A_CLK}} { fail "clock $port reaches $name_of($inst)/$pin" }
                    set sink_net($inst) $net
                    continue
                }
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { set output [$other getNet] }
                }
                if {$output eq "" || $output eq "NULL"} continue
                if {![clock_repeater $inst] || ([string match sg13g2_*lgcp* $master_of($inst)] && $pin ne "CLK")} {
                    fail "clock $port reaches $name_of($inst)/$pin of $master_of($inst)"
                }
                if {[info exists tree_clock($inst)]} continue
                set tree_clock($inst) $port
                set tree_level($inst) [expr {$net_level($net) + 1}]
                set tree_input($inst) $net
                set net_level($output) $tree_level($inst)
                set net_driver($output) $inst
                set net_gate($output) [expr {[string match sg13g2_*lgcp* $master_of($inst)] ? $inst : $net_gate($net)}]
                lappend next $output
            }
        }
        set queue $next
    }
}
puts "power split: [array size tree_clock] clock tree cells on clk_core and clk_pose"

# Find the memory capture flops
foreach memory $memories {
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && $kind($flop) eq "flop" && [[$load getMTerm] getName] eq "D"} {
                set capture_of($flop) $unit_of($memory)
            }
        }
    }
}
puts "power split: [array size capture_of] memory capture flops"

# Find each register's clock group and mark the tree cells above it
set groups {}
set no_clock 0
foreach inst [concat $flops $memories] {
    if {![info exists sink_net($inst)]} {
        set group "no clock"
        set group_clock($group) ""
        incr no_clock
    } else {
        set net $sink_net($inst)
        set gate $net_gate($net)
        if {[info exists capture_of($inst)]} {
            set group "capture, $capture_of($inst)"
        } elseif {$kind($inst) eq "memory"} {
            set group "capture, $unit_of($inst)"
        } elseif {$gate ne ""} {
            set group $name_of($gate)
        } else {
            set group "free, $clock_of_net($net)"
        }
        set group_clock($group) $clock_of_net($net)
        set cell $net_driver($net)
        while {$cell ne ""} {
            dict set cell_units($cell) $unit_of($inst) 1
            dict set cell_groups($cell) $group 1
            set cell $net_driver($tree_input($cell))
        }
    }
    set group_of($inst) $group
    if {$group ni $groups} { lappend groups $group }
}
if {$no_clock} { puts "power split: $no_clock flops are reached by neither clock" }

# Return a power entry scaled to mW
proc milliwatts {entry} {
    return [lmap value $entry {expr {$value * 1e3}}]
}

# Add a power entry to a running sum
proc add_power {variable entry} {
    upvar $variable sum
    if {![info exists sum]} { set sum {0.0 0.0 0.0 0.0} }
    set sum [lmap a $sum b $entry {expr {$a + $b}}]
}

# Return the net that a cell drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Name each tree cell's role
foreach inst [array names tree_clock] {
    set driver $net_driver($tree_input($inst))
    set gate_loads 0
    set loads [net_loads [output_net $inst]]
    foreach load $loads {
        if {[string match sg13g2_*lgcp* $master_of([$load getInst])]} { incr gate_loads }
    }
    set reached [expr {[info exists cell_groups($inst)] ? [dict keys $cell_groups($inst)] : {}}]
    if {[string match sg13g2_*lgcp* $master_of($inst)]} {
        set role "clock gate"
    } elseif {$driver ne "" && [string match sg13g2_*lgcp* $master_of($driver)]} {
        set role "gate buffer"
        set gate_buffer_of($driver) $inst
    } elseif {$net_gate($tree_input($inst)) ne ""} {
        set role "below gate"
    } elseif {[llength $loads] > 0 && $gate_loads == [llength $loads]} {
        set role "feed buffer"
        foreach load $loads { set feed_of([$load getInst]) $inst }
    } elseif {[llength $reached] > 0 && [llength [lsearch -all -inline -not $reached "capture, *"]] == 0} {
        set role "memory branch"
    } elseif {[llength $reached] == 1 && [info exists inst_of([lindex $reached 0])] &&
              [info exists tree_clock($inst_of([lindex $reached 0]))]} {
        set role "feed chain"
    } else {
        set role "free tree"
    }
    set role_of($inst) $role
}
set sinkless [expr {[array size tree_clock] - [array size cell_groups]}]
if {$sinkless} { puts "power split: $sinkless clock tree cells reach no register or memory" }

# Assign the logic to the unit of the sinks that it reaches first
# Each step goes back one cell from the registers and memories. A cell reached from sinks of several units in
# the same step counts as shared. Cells that reach no sink go forward instead, to the unit of the registers that
# drive them first.
proc driver_of {net} {
    global driver_cache
    if {![info exists driver_cache($net)]} {
        set driver_cache($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_cache($net) [$iterm getInst] }
        }
    }
    return $driver_cache($net)
}
set pending {}
foreach sink [concat $flops $memories] {
    foreach iterm [$sink getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists clock_of_net($net)]} continue
        set driver [driver_of $net]
        if {$driver eq "" || $kind($driver) ne "logic" || [info exists tree_clock($driver)]} continue
        dict set pending $driver $unit_of($sink) 1
    }
}
set steps 0
while {[dict size $pending]} {
    incr steps
    dict for {cell reached} $pending { set logic_units($cell) [dict keys $reached] }
    set frontier $pending
    set pending {}
    dict for {cell reached} $frontier {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists clock_of_net($net)]} continue
            set driver [driver_of $net]
            if {$driver eq "" || $kind($driver) ne "logic" || [info exists tree_clock($driver)] || [info exists logic_units($driver)]} continue
            foreach unit [dict keys $reached] { dict set pending $driver $unit 1 }
        }
    }
}
set backward [array size logic_units]
foreach source [concat $flops $memories] {
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {$kind($cell) ne "logic" || [info exists tree_clock($cell)] || [info exists logic_units($cell)]} continue
            dict set pending $cell $unit_of($source) 1
        }
    }
}
while {[dict size $pending]} {
    dict for {cell reached} $pending { set logic_units($cell) [dict keys $reached] }
    set frontier $pending
    set pending {}
    dict for {cell reached} $frontier {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {$kind($next) ne "logic" || [info exists tree_clock($next)] || [info exists logic_units($next)]} continue
                foreach unit [dict keys $reached] { dict set pending $next $unit 1 }
            }
        }
    }
}
set logic_count 0
foreach {name inst} [array get inst_of] {
    if {$kind($inst) eq "logic" && ![info exists tree_clock($inst)]} { incr logic_count }
}
puts "power split: assigned $backward of $logic_count logic cells back from their sinks in $steps steps,\
    [expr {[array size logic_units] - $backward}] forward from their registers"

# Sum the power by unit
set shared_tree "clock tree, shared"
set shared_logic "logic, several units"
set lost_logic "logic, not assigned"
set physical_row "physical cells"
set spare_row "spare cells"
set spare_tie_row "spare ties"
set table_rows [concat $unit_rows [list $shared_tree $shared_logic $lost_logic $physical_row $spare_row $spare_tie_row]]
foreach row $table_rows {
    foreach column {flops tree logic memory} {
        set count($row,$column) 0
        set sum($row,$column) {0.0 0.0 0.0 0.0}
    }
}
foreach {name inst} [array get inst_of] {
    set entry $power($inst)
    set category_column ""
    if {$kind($inst) eq "spare"} {
        set row [expr {[string match sg13g2_tie* $master_of($inst)] ? $spare_tie_row : $spare_row}]
        set column logic
        set category_column spare
    } elseif {[info exists tree_clock($inst)]} {
        set units_reached [expr {[info exists cell_units($inst)] ? [dict keys $cell_units($inst)] : {}}]
        set row [expr {[llength $units_reached] == 1 ? [lindex $units_reached 0] : $shared_tree}]
        set column tree
    } elseif {$kind($inst) eq "flop"} {
        set row $unit_of($inst)
        set column flops
    } elseif {$kind($inst) eq "memory"} {
        set row $unit_of($inst)
        set column memory
    } elseif {$kind($inst) eq "physical"} {
        set row $physical_row
        set column logic
    } elseif {[info exists logic_units($inst)]} {
        set row [expr {[llength $logic_units($inst)] == 1 ? [lindex $logic_units($inst) 0] : $shared_logic}]
        set column logic
    } else {
        set row $lost_logic
        set column logic
    }
    incr count($row,$column)
    add_power sum($row,$column) $entry
    add_power category([expr {$category_column eq "" ? $column : $category_column}]) $entry
}
if {![info exists category(spare)]} { set category(spare) {0.0 0.0 0.0 0.0} }

# Write the unit table
file mkdir $out
set channel [open $out/units.tsv w]
puts $channel [join {unit flops flop_internal_mw flop_switching_mw flop_leakage_mw flop_mw tree_cells tree_mw
    logic_cells logic_mw memories memory_mw total_mw note} \t]
set units_total 0.0
foreach row $table_rows {
    set total 0.0
    foreach column {flops tree logic memory} { set total [expr {$total + [lindex $sum($row,$column) 3]}] }
    if {$total == 0.0 && $count($row,flops) + $count($row,tree) + $count($row,logic) + $count($row,memory) == 0} continue
    set units_total [expr {$units_total + $total}]
    set note [expr {[dict exists $unit_notes $row] ? [join [dict get $unit_notes $row] ", "] : ""}]
    if {[string match "unmapped: *" $row]} { set note "no unit output drives this wire" }
    if {$row eq $shared_tree} { set note "sinks in more than one unit" }
    if {$row eq $shared_logic} { set note "first reaches sinks of more than one unit" }
    if {$row eq $lost_logic} { set note "reaches no register or memory and no register reaches it" }
    if {$row eq $spare_row} { set note "spare modules' flops, gates and diodes, $spare_flops of them flops" }
    if {$row eq $spare_tie_row} { set note "tie cells of the spare modules' inputs" }
    lassign [milliwatts $sum($row,flops)] internal switching leakage flop_total
    puts $channel [join [list $row $count($row,flops) [format %.5f $internal] [format %.5f $switching] [format %.5f $leakage] \
        [format %.5f $flop_total] $count($row,tree) [format %.5f [expr {[lindex $sum($row,tree) 3] * 1e3}]] \
        $count($row,logic) [format %.5f [expr {[lindex $sum($row,logic) 3] * 1e3}]] $count($row,memory) \
        [format %.5f [expr {[lindex $sum($row,memory) 3] * 1e3}]] [format %.5f [expr {$total * 1e3}]] $note] \t]
}
puts $channel [join [list total [llength $flops] {*}[lmap value [milliwatts $category(flops)] {format %.5f $value}] \
    [array size tree_clock] [format %.5f [expr {[lindex $category(tree) 3] * 1e3}]] \
    [expr {[array size inst_of] - [llength $flops] - [llength $memories] - [array size tree_clock]}] \
    [format %.5f [expr {([lindex $category(logic) 3] + [lindex $category(spare) 3]) * 1e3}]] [llength $memories] \
    [format %.5f [expr {[lindex $category(memory) 3] * 1e3}]] [format %.5f [expr {$units_total * 1e3}]] ""] \t]
close $channel
puts "power split: wrote $out/units.tsv"

# Sum the power by clock group
# A tree cell counts under a group when every register below it is in that group. A gate's own cell, its feed
# buffer and any delay buffers in front of the feed that serve the gate alone have columns of their own.
set gates [lsort -dictionary [lmap inst [array names tree_clock] {expr {$role_of($inst) eq "clock gate" ? $name_of($inst) : [continue]}}]]
foreach name $gates {
    if {$name ni $groups} { lappend groups $name }
    set group_clock($name) $tree_clock($inst_of($name))
}
set above_rows {}
foreach port {clk_core clk_pose} {
    set group "tree above the groups, $port"
    lappend above_rows $group
    lappend groups $group
    set group_clock($group) $port
}
foreach group $groups {
    foreach column {tree chain} { set group_cells($group,$column) 0 }
    foreach column {flops tree gate feed chain} { set group_power($group,$column) {0.0 0.0 0.0 0.0} }
    set group_flops($group) 0
}
foreach inst $flops {
    incr group_flops($group_of($inst))
    add_power group_power($group_of($inst),flops) $power($inst)
}
foreach inst [array names tree_clock] {
    set role $role_of($inst)
    if {$role eq "clock gate"} {
        add_power group_power($name_of($inst),gate) $power($inst)
        continue
    }
    if {$role eq "feed buffer"} {
        set loads [net_loads [output_net $inst]]
        foreach load $loads {
            add_power group_power($name_of([$load getInst]),feed) [lmap value $power($inst) {expr {$value / [llength $loads]}}]
        }
        continue
    }
    set column [expr {$role eq "feed chain" ? "chain" : "tree"}]
    if {[info exists cell_groups($inst)] && [dict size $cell_groups($inst)] == 1} {
        set group [lindex [dict keys $cell_groups($inst)] 0]
    } else {
        set group "tree above the groups, $tree_clock($inst)"
    }
    incr group_cells($group,$column)
    add_power group_power($group,$column) $power($inst)
}

# Write the group table
set channel [open $out/groups.tsv w]
puts $channel [join {group clock flops flop_internal_mw flop_switching_mw flop_mw tree_cells tree_mw gate_mw feed_mw
    feed_chain_cells feed_chain_mw total_mw} \t]
set group_order [concat [lsort [lsearch -all -inline $groups "free, *"]] [lsort [lsearch -all -inline $groups "capture, *"]] \
    $gates $above_rows [lsearch -all -inline $groups "no clock"]]
set groups_total 0.0
foreach group $group_order {
    set gated [info exists inst_of($group)]
    lassign [milliwatts $group_power($group,flops)] internal switching leakage flop_total
    set fields [list $group $group_clock($group) $group_flops($group) [format %.5f $internal] [format %.5f $switching] \
        [format %.5f $flop_total] $group_cells($group,tree)]
    set total 0.0
    foreach column {flops tree gate feed chain} {
        set value [expr {[lindex $group_power($group,$column) 3] * 1e3}]
        set total [expr {$total + $value}]
        if {$column eq "chain"} { lappend fields [expr {$gated ? $group_cells($group,chain) : ""}] }
        if {$column eq "flops"} continue
        if {$column ne "tree" && !$gated} {
            lappend fields ""
        } else {
            lappend fields [format %.5f $value]
        }
    }
    lappend fields [format %.5f $total]
    set groups_total [expr {$groups_total + $total}]
    puts $channel [join $fields \t]
}
close $channel
set tree_and_flops [expr {([lindex $category(flops) 3] + [lindex $category(tree) 3]) * 1e3}]
puts [format "power split: wrote %s/groups.tsv, %d groups with %.4f mW of the flops' and tree's %.4f mW" \
    $out [llength $group_order] $groups_total $tree_and_flops]
if {abs($groups_total - $tree_and_flops) > 0.01} { fail "the groups do not add up to the flops and the tree" }

# Write the register table
foreach inst $flops {
    set key [list $unit_of($inst) $register_of($inst)]
    dict incr register_bits $key
    dict set register_groups $key $group_of($inst) 1
    add_power register_power($key) $power($inst)
}
set spanning 0
set channel [open $out/registers.tsv w]
puts $channel [join {unit register bits group flop_internal_mw flop_switching_mw flop_mw} \t]
foreach key [lsort -dictionary [dict keys $register_bits]] {
    lassign $key unit register
    set register_group [join [lsort -dictionary [dict keys [dict get $register_groups $key]]] " + "]
    if {[dict size [dict get $register_groups $key]] > 1} { incr spanning }
    lassign [milliwatts $register_power($key)] internal switching leakage total
    puts $channel [join [list $unit $register [dict get $register_bits $key] $register_group [format %.5f $internal] \
        [format %.5f $switching] [format %.5f $total]] \t]
}
close $channel
puts "power split: wrote $out/registers.tsv, [dict size $register_bits] registers, $spanning of them in more than one group"

# Write the level table
set roles {"free tree" "memory branch" "feed chain" "feed buffer" "clock gate" "gate buffer" "below gate"}
set level_keys {}
foreach inst [array names tree_clock] {
    foreach key [list [list $tree_clock($inst) $tree_level($inst)] [list $tree_clock($inst) all]] {
        if {$key ni $level_keys} { lappend level_keys $key }
        dict incr level_count($key) $role_of($inst)
        add_power level_power($key) $power($inst)
        add_power level_role_power($key,$role_of($inst)) $power($inst)
    }
}
set channel [open $out/levels.tsv w]
set header {clock level cells internal_mw switching_mw leakage_mw total_mw}
foreach role $roles {
    set label [string map {" " _} $role]
    lappend header ${label}_cells ${label}_mw
}
puts $channel [join $header \t]
foreach key [lsort -command {apply {{a b} {
    set clock [string compare [lindex $a 0] [lindex $b 0]]
    if {$clock != 0} { return $clock }
    if {[lindex $a 1] eq "all"} { return 1 }
    if {[lindex $b 1] eq "all"} { return -1 }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}}} $level_keys] {
    set cells [tcl::mathop::+ {*}[dict values $level_count($key)]]
    set fields [list {*}$key $cells {*}[lmap value [milliwatts $level_power($key)] {format %.5f $value}]]
    foreach role $roles {
        if {[dict exists $level_count($key) $role]} {
            lappend fields [dict get $level_count($key) $role] [format %.5f [expr {[lindex $level_role_power($key,$role) 3] * 1e3}]]
        } else {
            lappend fields 0 0.00000
        }
    }
    puts $channel [join $fields \t]
}
close $channel
puts "power split: wrote $out/levels.tsv"

# Read the clock gates' activity
set gate_names {}
foreach name $gates { dict set gate_names $name 1 }
set channel [open $activity_path r]
while {[gets $channel line] >= 0} {
    if {![regexp {^set "::so::activity\((.+)\.(\w+)\)" \{(\S+) (\S+)\}$} $line -> name pin density duty]} continue
    set name [string map {\\ {}} $name]
    if {[dict exists $gate_names $name]} { set activity($name,$pin) [list $density $duty] }
}
close $channel
foreach name $gates {
    foreach pin {CLK GATE SCE GCLK} {
        if {![info exists activity($name,$pin)]} { fail "$activity_path has no activity for $name.$pin" }
    }
}

# Write the gate price table
# The open share is the gate's output edge rate over its input's, so 1 is a gate open in every cycle.
set channel [open $out/gate_price.tsv w]
puts $channel [join {gate clock unit flops open_share gate_uw feed_buffer feed_uw feed_chain_uw gate_buffer gate_buffer_uw
    below_cells below_uw} \t]
set closed {}
foreach port {clk_core clk_pose} {
    set price_count($port) 0
    set price_sums($port) {0.0 0.0 0.0 0.0 0.0}
    set closed_count($port) 0
    set closed_gate($port) 0.0
    set closed_feed($port) 0.0
}
foreach name $gates {
    set gate $inst_of($name)
    set port $tree_clock($gate)
    set feed [expr {[info exists feed_of($gate)] ? $feed_of($gate) : ""}]
    set buffer [expr {[info exists gate_buffer_of($gate)] ? $gate_buffer_of($gate) : ""}]
    set clock_rate [lindex $activity($name,CLK) 0]
    set open_share [expr {$clock_rate > 0 ? [lindex $activity($name,GCLK) 0] / $clock_rate : 0.0}]
    set units_reached [expr {[info exists cell_units($gate)] ? [dict keys $cell_units($gate)] : {}}]
    set unit [expr {[llength $units_reached] == 1 ? [lindex $units_reached 0] : $shared_tree}]
    set gate_uw [expr {[lindex $power($gate) 3] * 1e6}]
    set feed_uw [expr {[lindex $group_power($name,feed) 3] * 1e6}]
    set chain_uw [expr {[lindex $group_power($name,chain) 3] * 1e6}]
    set buffer_uw [expr {$buffer eq "" ? 0.0 : [lindex $power($buffer) 3] * 1e6}]
    set below_uw [expr {[lindex $group_power($name,tree) 3] * 1e6 - $buffer_uw}]
    set below_cells [expr {$group_cells($name,tree) - ($buffer eq "" ? 0 : 1)}]
    puts $channel [join [list $name $port $unit $group_flops($name) [format %.4f $open_share] [format %.3f $gate_uw] \
        [expr {$feed eq "" ? "" : $master_of($feed)}] [format %.3f $feed_uw] [format %.3f $chain_uw] \
        [expr {$buffer eq "" ? "" : $master_of($buffer)}] [format %.3f $buffer_uw] $below_cells [format %.3f $below_uw]] \t]
    incr price_count($port)
    add_power price_sums($port) [list $gate_uw $feed_uw $chain_uw $buffer_uw $below_uw]
    if {[lindex $activity($name,GATE) 0] == 0 && [lindex $activity($name,GATE) 1] == 0 &&
        [lindex $activity($name,SCE) 1] == 0 && [lindex $activity($name,GCLK) 0] == 0} {
        lappend closed $name
        incr closed_count($port)
        set closed_gate($port) [expr {$closed_gate($port) + $gate_uw}]
        set closed_feed($port) [expr {$closed_feed($port) + $feed_uw}]
    }
}
foreach port {clk_core clk_pose} {
    if {$price_count($port) == 0} continue
    lassign [lmap value $price_sums($port) {expr {$value / $price_count($port)}}] gate_uw feed_uw chain_uw buffer_uw below_uw
    set mean_feed($port) $feed_uw
    puts $channel [join [list "mean of $price_count($port) gates" $port "" "" "" [format %.3f $gate_uw] "" [format %.3f $feed_uw] \
        [format %.3f $chain_uw] "" [format %.3f $buffer_uw] "" [format %.3f $below_uw]] \t]
    puts [format "power split: the %d gates of %s take on average %.3f uW in their own cell at their own activity, %.3f uW in\
        the feed buffer, %.3f uW in delay buffers in front of it and %.3f uW in the gate buffer" \
        $price_count($port) $port $gate_uw $feed_uw $chain_uw $buffer_uw]
}
close $channel
puts "power split: wrote $out/gate_price.tsv"

# Price a gate clocked in every cycle
# Every gate's clock pin and feed buffer toggle in every cycle whatever its enable, but a gate that is open also
# switches its output, so the clock pin alone is read from the gates that stay closed.
foreach port {clk_core clk_pose} {
    if {$closed_count($port) == 0} {
        if {$price_count($port) > 0} { puts "power split: no gate of $port stays closed, so its clock pin is not priced" }
        continue
    }
    set pin [expr {$closed_gate($port) / $closed_count($port)}]
    puts [format "power split: a gate of %s clocked in every cycle costs %.3f uW with its enable low: its clock pin %.3f uW\
        (mean of the %d gates that stay closed) and its feed buffer %.3f uW (mean of all %d)" \
        $port [expr {$pin + $mean_feed($port)}] $pin $closed_count($port) $mean_feed($port) $price_count($port)]
}
if {$closed_count(clk_core) == 0} { fail "no clock gate of clk_core stays closed through the window" }

# Summarise
puts "power split: summary"
set check 0.0
foreach {column label} {flops "flops" tree "clock tree" logic "logic and physical cells" memory "memories" spare "spare cells and ties"} {
    lassign [milliwatts $category($column)] internal switching leakage total
    puts [format "  %-26s %10.4f mW  (internal %.4f, switching %.4f, leakage %.4f)" $label $total $internal $switching $leakage]
    set check [expr {$check + $total}]
}
puts [format "  %-26s %10.4f mW  (the table: %.4f mW, the unit table: %.4f mW)" "sum" $check [expr {$table_total * 1e3}] [expr {$units_total * 1e3}]]
if {abs($check - $table_total * 1e3) > 0.01 || abs($units_total - $table_total) * 1e3 > 0.01} {
    fail "the parts do not add up to the table's total"
}
set free_power {0.0 0.0 0.0 0.0}
set free_count 0
foreach inst $flops {
    if {$group_of($inst) ne "free, clk_core"} continue
    add_power free_power $power($inst)
    incr free_count
}
lassign [lmap value $free_power {expr {$value / $free_count * 1e6}}] internal switching leakage total
puts [format "  one free scan flop of clk_core (mean of %d): %.3f uW, internal %.3f uW, switching %.3f uW, leakage %.4f uW" \
    $free_count $total $internal $switching $leakage]
set closed_flops 0
set closed_power {0.0 0.0 0.0 0.0}
set closed_names {}
foreach name $closed {
    if {$tree_clock($inst_of($name)) ne "clk_core"} continue
    incr closed_flops $group_flops($name)
    add_power closed_power $group_power($name,flops)
    dict incr closed_names [regsub -all {\[\d+\]} $name {[*]}]
}
lassign [lmap value $closed_power {expr {$value / $closed_flops * 1e6}}] internal switching leakage total
puts [format "  one flop on a gate of clk_core that never opens (mean of %d behind %d gates): %.3f uW, internal %.3f uW, switching %.3f uW, leakage %.4f uW" \
    $closed_flops $closed_count(clk_core) $total $internal $switching $leakage]
puts "  those gates: [join [lmap {name number} $closed_names {expr {$number > 1 ? "$name ($number)" : $name}}] {, }]"
puts [format "power split: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
