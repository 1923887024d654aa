# Integration figures
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
set_thread_count $threads
set work_dir [expr {[info exists ::env(FIGURES_WORK)] ? $::env(FIGURES_WORK) : "build/figures"}]
set signoff_dir [expr {[info exists ::env(FIGURES_SIGNOFF)] ? $::env(FIGURES_SIGNOFF) : "[file dirname $build_dir]/signoff/$top"}]
set spef_stem $work_dir/${top}_figures

# Return a length in um
proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Return the sum of a list
proc total {values} {
    return [expr [join [concat 0 $values] +]]
}

# Return the output pin's net of an instance, or NULL
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Time the clock tree at one corner
# This branch runs in a process of its own for each corner, because a session with both corners loaded carries
# only the slow grade. The parent reads its lines.
if {[info exists ::env(FIGURES_CORNER)]} {
    set corner $::env(FIGURES_CORNER)
    read_corners $corner
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    read_constraints func $corner
    read_spef ${spef_stem}_$corner.spef
    puts "figures: database instances [llength [[ord::get_db_block] getInsts]]"

    # Collect the late rising arrival at every register and macro clock pin, with the grade and without it
    # The mean is the one that the port budgets count from, midway between early and late at the registers.
    # Spare flops keep their clock tied, so they are counted apart and are no sinks.
    set sinks {}
    set spare_flops 0
    foreach pin [concat [all_registers -clock_pins] [get_pins *.u_ram/A_CLK]] {
        if {[string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
            incr spare_flops
            continue
        }
        dict set sinks [get_full_name $pin] $pin
    }
    puts "figures: insertion $corner leaves out $spare_flops spare flops with a tied clock"
    foreach grade {graded ungraded} {
        if {$grade eq "ungraded"} { unset_timing_derate }
        sta::worst_slack_cmd max
        set arrivals [dict create]
        dict for {name pin} $sinks {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL" || $path eq ""} { error "no clock reaches $name" }
            dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [sta::time_sta_ui [$path arrival]]
        }
        dict for {clock times} $arrivals {
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            puts [format "figures: insertion %s %s %s: %d pins, %.3f to %.3f ns, skew %.3f ns, budget mean %.3f ns" \
                $corner $grade $clock [llength $times] $earliest $latest [expr {$latest - $earliest}] \
                [mean_clock_arrival $clock]]
        }
    }

    # Find the slowest transition on each clock network's input pins
    # The port's own net is reported apart, because the chip's driver sets it. The constraints assume sg13g2_buf_4.
    foreach port {clk_core clk_pose} {
        set port_net [[[ord::get_db_block] findBTerm $port] getNet]
        foreach net [clock_network $port] {
            set part [expr {$net eq $port_net ? "port net" : "tree"}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $name] slew_max]
                if {![info exists worst($part)] || $slew > [lindex $worst($part) 0]} { set worst($part) [list $slew $name] }
            }
        }
        foreach part {"port net" tree} {
            puts [format "figures: clock transition %s %s %s: worst %.3f ns at %s" $corner $port $part {*}$worst($part)]
        }
        unset worst
    }
    exit
}

# Take the database that openroad -db opened
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "figures: FAIL no database is open; run openroad -db DATABASE -exit scripts/integration_figures.tcl"
    exit 1
}

# Check the other inputs before the long steps
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/mlt_tracker.power.toml"}]
set report_path $signoff_dir/report.json
set table_path $signoff_dir/power/instances.tsv
foreach path [list $build_dir/6_final.odb $grade_dir/mlt_tracker_grade.tcl $sources_file $report_path $table_path] {
    if {![file exists $path]} {
        puts "figures: FAIL missing $path"
        exit 1
    }
}
set dbu [$block getDbUnitsPerMicron]
puts "figures: reading [$block getName], [llength [$block getInsts]] instances, with the build $build_dir and the sign-off $signoff_dir"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "figures: die [um [$die dx]] x [um [$die dy]] um"
puts "figures: core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]])"
puts "figures: margins west [um [expr {[$core xMin] - [$die xMin]}]], east [um [expr {[$die xMax] - [$core xMax]}]],\
    south [um [expr {[$core yMin] - [$die yMin]}]], north [um [expr {[$die yMax] - [$core yMax]}]] um"

# Pins by bus, west to east on each edge
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bus [regsub {\[\d+\]$} [$bterm getName] ""]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "side")}]
            dict lappend buses $bus [list [$box xMin] [$box xMax] $edge [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
        }
    }
}
set rows {}
dict for {bus boxes} $buses {
    set low [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
    lassign [lindex $boxes 0] unused unused edge layer width depth
    lappend rows [list $edge $low $high $bus [llength $boxes] $layer $width $depth]
}
foreach row [lsort -index 0 -decreasing [lsort -index 1 -integer $rows]] {
    lassign $row edge low high bus count layer width depth
    puts "figures: pins $edge $bus, $count on $layer ([um $width] x [um $depth] um), x [um $low] to [um $high] um"
}

# Memories
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    puts "figures: macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]),\
        ([um [expr {[$box xMin] - [$core xMin]}]], [um [expr {[$box yMin] - [$core yMin]}]]) in the core,\
        [um [$box getDX]] x [um [$box getDY]] um"
}

# Measure the gaps down each memory stack
# A gap between an R0 macro above and an MX macro below is a channel that both pin rows face.
foreach stack [lsort -unique [lmap entry $macros { lindex $entry 0 }]] {
    set column {}
    foreach entry $macros {
        if {[lindex $entry 0] == $stack} { lappend column $entry }
    }
    set column [lsort -integer -decreasing -index 1 $column]
    for {set index 0} {$index < [llength $column] - 1} {incr index} {
        lassign [lindex $column $index] x0 upper_y0 x1 upper_y1 upper
        lassign [lindex $column $index+1] unused lower_y0 unused lower_y1 lower
        set kind [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" ? "channel" : "gap"}]
        puts "figures: $kind [um [expr {$upper_y0 - $lower_y1}]] um between [$upper getName] and [$lower getName],\
            y [um $lower_y1] to [um $upper_y0] um, x [um $x0] to [um $x1] um"
    }
    lassign [lindex $column 0] unused unused unused top_y
    puts "figures: stack at x [um $stack] um is [um [expr {[$core yMax] - $top_y}]] um below the core's north edge"
}

# Supply straps by layer and net
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set vertical [expr {[$box getDY] > [$box getDX]}]
            set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
            set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
            # Skip the pads of the via stacks, which are a few microns long.
            if {$length < 20 * $dbu} continue
            set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            dict lappend straps "$layer [expr {$vertical ? "vertical" : "horizontal"}] $width" $centre
        }
    }
    dict for {key centres} $straps {
        lassign $key layer direction width
        set centres [lsort -integer -unique $centres]
        set steps [dict create]
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { dict incr steps [expr {$b - $a}] }
        set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $steps] 0]
        set axis [expr {$direction eq "vertical" ? "x" : "y"}]
        puts "figures: strap $name $layer $direction, [llength $centres] at [um $width] um wide, $axis [um [lindex $centres 0]]\
            to [um [lindex $centres end]] um, pitch [um $pitch] um"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]]]
    puts "figures: supply pin [$bterm getName] on [join $layers {, }], [llength [$bterm getBPins]] shapes"
}

# Read the feed points of the IR analysis
# Each row of points lies under one of the chip's TopMetal2 straps.
set points [dict create]
set channel [open $sources_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line whole name]} continue
    if {[regexp {^\s*\["\w+", ([0-9.]+), ([0-9.]+)\],?$} $line whole x y]} { dict lappend points $name [list $x $y] }
}
close $channel
foreach name {VDD VSS} {
    if {![dict exists $points $name]} {
        puts "figures: FAIL no $name sources in $sources_file"
        exit 1
    }
    set rows [lsort -real -unique [lmap point [dict get $points $name] { lindex $point 1 }]]
    set columns [lsort -real -unique [lmap point [dict get $points $name] { lindex $point 0 }]]
    set steps [lsort -real -unique [lmap a [lrange $rows 0 end-1] b [lrange $rows 1 end] { format %.3f [expr {$b - $a}] }]]
    puts "figures: feed $name [llength [dict get $points $name]] points on [llength $columns] straps,\
        [llength $rows] rows at y [lindex $rows 0] to [lindex $rows end] um, pitch [join $steps {, }] um"
}

# Shapes on the chip's layer
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? [[[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer] getName] : [[$box getTechLayer] getName]}]
            if {$layer eq "TopMetal2"} { incr top_shapes }
        }
    }
}
puts "figures: TopMetal2 shapes $top_shapes"

# Clock tree by clock
# A level is a buffer or clock gate between the port and a register or macro clock pin. Balancing loads are the
# tree builder's cells that hang on a net and drive nothing.
set clock_cells [dict create]
foreach port {clk_core clk_pose} {
    set drivers [dict create]
    set balancing [dict create]
    set depths [dict create]
    set leaf_sinks {}
    set trunks 0
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set kind [expr {[above_leaf_level $net] ? "trunk" : "leaf"}]
                dict incr drivers "[[$inst getMaster] getName] $kind"
                dict set clock_cells [string map {\\ {}} [$inst getName]] "[[$inst getMaster] getName] $kind"
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {[clock_sink $inst]} {
                incr sinks
                dict incr depths $level
                continue
            }
            if {![clock_repeater $inst]} continue
            set next [output_net $inst]
            if {$next eq "NULL"} {
                dict incr balancing [[$inst getMaster] getName]
                dict set clock_cells [string map {\\ {}} [$inst getName]] "[[$inst getMaster] getName] balancing"
                continue
            }
            lappend queue [list $next [expr {$level + 1}]]
        }
        if {$sinks} { lappend leaf_sinks $sinks } else { incr trunks }
    }
    set levels [lsort -integer [dict keys $depths]]
    puts "figures: tree $port [total $leaf_sinks] sinks, [llength $leaf_sinks] leaf nets of 1 to\
        [tcl::mathfunc::max {*}$leaf_sinks] sinks, $trunks nets above the leaf level"
    puts "figures: tree $port levels [lindex $levels 0] to [lindex $levels end],\
        sinks by level [join [lmap level $levels { list $level [dict get $depths $level] }] {, }]"
    foreach key [lsort [dict keys $drivers]] {
        puts "figures: tree $port drivers $key [dict get $drivers $key]"
    }
    foreach master [lsort [dict keys $balancing]] {
        puts "figures: tree $port balancing $master [dict get $balancing $master]"
    }
}

# Count the tree's cells of both clocks by kind
set kinds [dict create]
dict for {name key} $clock_cells {
    dict incr kinds $key
}
foreach key [lsort [dict keys $kinds]] {
    puts "figures: tree both clocks $key [dict get $kinds $key]"
}

# Scan chains
set traced [trace_chains [expr {[llength $scan_chains] / 2}]]
foreach members $traced {
    set chain [lsearch -exact $traced $members]
    set clock [clock_source [[$block findInst [lindex $members 0]] findITerm CLK]]
    puts "figures: chain $chain on $clock, [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

# Spare cells by kind
# A cell's module is its name less the spare_ prefix and the cell's own name from the module's list.
set spare_kinds [dict create]
set spare_modules [dict create]
set spare_cell_names [join [dict keys $spare_module_cells] |]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp "^spare_(.+)_($spare_cell_names|tie\\d+)\$" $name -> module cell]} {
        puts "figures: FAIL cannot tell the module of the spare cell $name"
        exit 1
    }
    dict set spare_modules $module 1
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        set kind ties
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        set kind flops
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind diodes
    } else {
        set kind gates
    }
    dict incr spare_kinds "$kind count"
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set spare_kinds "$kind area" [expr {([dict exists $spare_kinds "$kind area"] ? [dict get $spare_kinds "$kind area"] : 0.0) + $area}]
}
puts "figures: spare modules [dict size $spare_modules]"
foreach kind {flops gates diodes ties} {
    set count [expr {[dict exists $spare_kinds "$kind count"] ? [dict get $spare_kinds "$kind count"] : 0}]
    set area [expr {[dict exists $spare_kinds "$kind area"] ? [dict get $spare_kinds "$kind area"] : 0.0}]
    puts [format "figures: spare %s %d, %.0f um2" $kind $count $area]
}

# Extract the routed wires for each corner, scaled as sign-off scales them
file mkdir $work_dir
define_process_corner -ext_model_index 0 typical
foreach corner $corners {
    if {![info exists rc_scale($corner)]} {
        puts "figures: FAIL the flow's setup gives no wire scaling for the $corner corner"
        exit 1
    }
    puts "figures: extracting the routed wires into ${spef_stem}_$corner.spef, scaled by $rc_scale($corner)"
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    adjust_rc {*}$rc_scale($corner)
    write_spef ${spef_stem}_$corner.spef
}

# Time the clock tree at each corner in its own process
set instances [llength [$block getInsts]]
foreach corner $corners {
    puts "figures: timing the clock tree at the $corner corner"
    set lines [exec env FIGURES_CORNER=$corner openroad -no_init -no_splash -exit -threads $threads \
        scripts/integration_figures.tcl 2>@ stderr]
    foreach line [split $lines "\n"] {
        if {[regexp {^figures: database instances (\d+)} $line whole count]} {
            if {$count != $instances} {
                puts "figures: FAIL $build_dir/6_final.odb holds $count instances, the open database $instances"
                exit 1
            }
        } elseif {[string match "figures: *" $line]} {
            puts $line
        }
    }
}

# Power, drop and wire from the sign-off report
# The report splits the workload's power by group. The clock tree's own cells are summed from its table of
# instances, by the cell kinds found above.
set channel [open $report_path]
set report [read $channel]
close $channel
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw leakage_power_mw
                internal_power_mw switching_power_mw} {
    if {![regexp "\"$figure\": (\[0-9.eE+-\]+)" $report whole value]} {
        puts "figures: FAIL the sign-off report has no $figure"
        exit 1
    }
    puts [format "figures: power %s %.3f" $figure $value]
}
foreach {whole layer length} [regexp -all -inline {"wire_length_(\w*Metal\d)_um": ([0-9.]+)} $report] {
    puts [format "figures: wire on %s %.0f um" $layer $length]
}
foreach rail {VDD VSS} {
    if {![regexp "\"name\": \"drop/$rail\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]*)\"" $report whole status text]} {
        puts "figures: FAIL the sign-off report has no IR drop on $rail"
        exit 1
    }
    puts "figures: drop $rail $status, $text"
}
if {[regexp {"text": "([0-9.]+ mW on the run [^"]*)"} $report whole text]} {
    puts "figures: power run $text"
} else {
    puts "figures: FAIL the sign-off report does not name the power run"
    exit 1
}
set sums [dict create]
set counts [dict create]
set channel [open $table_path]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "figures: FAIL $table_path has the columns $header"
    exit 1
}
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    if {![dict exists $clock_cells $name]} continue
    set key [dict get $clock_cells $name]
    dict incr counts $key
    foreach column {internal switching total} value [list [lindex $fields 2] [lindex $fields 3] [lindex $fields 5]] {
        set sum [expr {[dict exists $sums $key $column] ? [dict get $sums $key $column] : 0.0}]
        dict set sums $key $column [expr {$sum + $value}]
    }
}
close $channel
if {[dict size $counts] == 0} {
    puts "figures: FAIL no clock tree cell of the database is in $table_path"
    exit 1
}

# Add up by cell and for the whole tree
foreach key [dict keys $counts] {
    foreach total_key [list "[lindex $key 0] all" "tree all"] {
        dict incr counts $total_key [dict get $counts $key]
        foreach column {internal switching total} {
            set sum [expr {[dict exists $sums $total_key $column] ? [dict get $sums $total_key $column] : 0.0}]
            dict set sums $total_key $column [expr {$sum + [dict get $sums $key $column]}]
        }
    }
}
foreach key [lsort [dict keys $counts]] {
    puts [format "figures: power clock %s: count %d, %.3f mW (internal %.3f, switching %.3f)" $key [dict get $counts $key] \
        [expr {1e3 * [dict get $sums $key total]}] [expr {1e3 * [dict get $sums $key internal]}] \
        [expr {1e3 * [dict get $sums $key switching]}]]
}
set missing [expr {[dict size $clock_cells] - [dict get $counts "tree all"]}]
if {$missing} {
    puts "figures: FAIL $missing clock tree cells of the database are not in $table_path"
    exit 1
}
puts "figures: done"
