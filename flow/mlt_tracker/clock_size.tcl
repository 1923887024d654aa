# Tracker clock tree sizing
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the tree with the typical corner as well
# The tree's buffers are sized to sign-off's clock transition limit at the typical corner too. This runs in a
# session of its own, because the session that built the tree estimated no wire on some of the builder's nets.
set ::clock_tree_built 1
open_stage $build_dir/4_1_tree.odb [concat $corners typical]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return how far the transitions at a net's loads reach towards their targets, as the largest ratio over both corners
proc load_slew_ratio {net} {
    global clock_slew_target
    set ratio 0.0
    foreach iterm [net_loads $net] {
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            foreach corner {slow typical} {
                set scene [sta::find_scene $corner]
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                    set ratio [expr {max($ratio, $slew / $clock_slew_target($corner))}]
                }
            }
        }
    }
    return $ratio
}

# Estimate the wires of the nets at an instance's pins again
# Resizing a cell drops the estimated wires of the nets at its pins, and a full estimate takes seconds.
proc estimate_pin_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [sta::find_net [string map {\\ {}} [$net getName]]]
    }
}

# Enlarge each tree buffer that its loads need
# Every buffer keeps its size unless the transition at a pin that it drives misses the target at the slow or the
# typical corner, less a further 5% for the legalisation and repair that follow. It then takes the next size up
# until it meets both. The deepest nets go first, so each level sees the final input pins of the level below, and
# passes repeat until no buffer changes, because a level enlarged above sharpens the transitions below it.
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
estimate_parasitics -placement
sta::find_delays

# Return each tree buffer with the net that it drives, the deepest nets first
proc tree_drivers {} {
    set drivers {}
    foreach port {clk_core clk_pose} {
        foreach net [lreverse [clock_network $port]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
                if {[string match clock_buffer_* [$driver getName]]} continue
                lappend drivers [list $driver $net]
            }
        }
    }
    return $drivers
}

# Enlarge each buffer whose loads miss the targets, in passes until none changes
proc size_tree {drivers label} {
    global clock_sizes
    for {set pass 1} {$pass <= 6} {incr pass} {
        set changed 0
        foreach entry $drivers {
            lassign $entry driver net
            set name [string map {\\ {}} [$driver getName]]
            set first [expr {max(0, [lsearch $clock_sizes [[$driver getMaster] getName]])}]
            foreach size [lrange $clock_sizes $first end] {
                if {[[$driver getMaster] getName] ne $size} {
                    replace_cell $name $size
                    estimate_pin_nets $driver
                    sta::find_delays
                    incr changed
                }
                if {[load_slew_ratio $net] <= 0.95} break
            }
        }
        puts "clock: $label pass $pass changed $changed buffers"
        if {$pass > 1 && $changed == 0} break
    }
}

set drivers [tree_drivers]
size_tree $drivers sizing
set sized {}
foreach entry $drivers {
    dict incr sized [[[lindex $entry 0] getMaster] getName]
}
foreach memory [memory_instances] {
    set memory_name [string map {.u_ram ""} [$memory getName]]
    set size [lindex $clock_sizes 0]
    foreach inst [$block getInsts] {
        if {![string match clock_leaf_buffer_${memory_name}_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[lsearch $clock_sizes $master] > [lsearch $clock_sizes $size]} { set size $master }
    }
    replace_cell clock_buffer_$memory_name $size
    estimate_pin_nets [$block findInst clock_buffer_$memory_name]
    dict incr sized $size
}
puts "clock: sized the tree's buffers to [join [lmap {name count} $sized {list $name $count}] {, }]"

# Return the clock gate that a register's clock passes, or an empty string
proc register_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Hang a feed buffer's input, or another clock input of a cell, again on the open tree net nearest in time
# The buffer's loads should arrive the given error earlier. Nets below the buffer are left out, so that no loop
# can form. A net within 0.05 ns of that, or none closer than
# where the buffer hangs now, leaves it in place. Distance counts 2,000 um of wire as 1 ns.
proc move_feed {feed_buffer error open_nets label {input_name A}} {
    global dbu grade_fanout
    if {abs($error) <= 0.05} { return 0 }
    set input [$feed_buffer findITerm $input_name]
    set input_time [clock_arrival $input]
    if {$input_time eq ""} { error "no clock reaches [$feed_buffer getName]" }
    set wanted [expr {$input_time - $error}]
    lassign [$feed_buffer getLocation] feed_x feed_y
    set best ""
    set best_cost [expr {abs($error)}]
    set below [dict create]
    set queue [expr {$input_name eq "A" ? [list [[$feed_buffer findITerm X] getNet]] : {}}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $below $net]} continue
        dict set below $net 1
        foreach iterm [net_loads $net] {
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    foreach entry $open_nets {
        lassign $entry net time x y
        if {[dict exists $below $net] || [llength [net_loads $net]] >= $grade_fanout} continue
        set distance [expr {double(abs($x - $feed_x) + abs($y - $feed_y)) / $dbu}]
        set cost [expr {abs($time - $wanted) + $distance / 2000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq "" || $best eq [$input getNet]} {
        if {abs($error) > 0.1} { puts [format "clock: left the feed of %s %.3f ns from its target, with no nearer net" $label $error] }
        return 0
    }
    set old [$input getNet]
    $input disconnect
    $input connect $best
    estimate_pin_nets $feed_buffer
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { estimate_pin_nets [$iterm getInst] }
    }
    puts [format "clock: moved the feed of %s (%.3f ns from its target) from %s to %s" $label $error [$old getName] [$best getName]]
    return 1
}

# Return the arrivals of a port's registers: free ones as a list, gated ones by gate
# Registers named in skip are left out.
proc register_arrivals {port {skip {}}} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set free {}
    set gated [dict create]
    set port_nets {}
    foreach net [clock_network $port] { dict set port_nets $net 1 }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        if {![dict exists $port_nets [$clock_pin getNet]]} continue
        if {[dict exists $skip [$inst getName]]} continue
        set time [clock_arrival $clock_pin]
        if {$time eq ""} continue
        set gate [register_gate $clock_pin]
        if {$gate eq ""} {
            lappend free $time
        } else {
            dict lappend gated [$gate getName] $time
        }
    }
    return [list $free $gated]
}

# Return the free tree nets of a port with room for one more load, with their driver's arrival and place
# A net that feeds a clock gate, or lies inside a memory's branch, is left out, so that no feed can come to hang
# on another gate's feed or inside another memory's branch.
proc open_tree_nets {port} {
    global grade_fanout
    set open_nets {}
    foreach net [ungated_nets $port] {
        if {[llength [net_loads $net]] >= $grade_fanout} continue
        set feeds_gate 0
        foreach iterm [net_loads $net] {
            if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} { set feeds_gate 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^clock_(branch_|leaf_)?buffer_} [[$driver getInst] getName]]} { set feeds_gate 1 }
        if {$feeds_gate} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set time [clock_arrival $iterm]
                lassign [$iterm getAvgXY] found x y
                if {$time ne ""} { lappend open_nets [list $net $time $x $y] }
            }
        }
    }
    return $open_nets
}

# Return the middle of the window over every register, free and gated
proc window_centre {free gated} {
    set times $free
    dict for {name group} $gated { lappend times {*}$group }
    set times [lsort -real $times]
    return [list [lindex $times 0] [lindex $times end] [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]]
}

# Return the middle of a group's arrivals, halfway between its earliest and latest
proc midrange {times} {
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Print the window of the free registers and of each gated group's middle
proc report_window {port free gated when} {
    set free [lsort -real $free]
    set middles {}
    dict for {name group} $gated {
        lappend middles [midrange $group]
    }
    set middles [lsort -real $middles]
    lassign [window_centre $free $gated] earliest latest centre
    puts [format "clock: %s registers of %s arrive at %.3f to %.3f ns: %d free at %.3f to %.3f, %d gates with middles at %.3f to %.3f" \
        $when $port $earliest $latest [llength $free] [lindex $free 0] [lindex $free end] [llength $middles] [lindex $middles 0] [lindex $middles end]]
}

# Shorten the delay chain in front of each register tree
# The builder delays the tree of the free registers to the latency that it expects behind the clock gates, in a
# chain of delay buffers in front of the tree's root. The gates are hung to the window's middle below, so the
# chain only moves the whole window later. It is cut back one buffer at a time while the latest free register
# arrives later than the insertion target less 10%, which leaves the routed tree room under the target. The
# memory capture flops are left out of that test: their branches may hang on the chain itself, where a cut does
# not move them, and they are hung again in the window below.
sta::worst_slack_cmd max
set capture_names [dict create]
foreach memory [memory_instances] {
    foreach flop [capture_flops $memory] { dict set capture_names [$flop getName] 1 }
}
foreach port {clk_core clk_pose} {
    set root [$block findInst clkbuf_regs_0_$port]
    if {$root eq "NULL"} continue
    set removed 0
    while 1 {
        lassign [register_arrivals $port $capture_names] free gated
        set latest [tcl::mathfunc::max {*}$free]
        if {$latest <= 0.9 * $clock_insertion_limit} break
        set input [[$root findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [net_loads $input]] != 1} break
        set upstream [[$driver findITerm A] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $upstream
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $input
        estimate_pin_nets $root
        incr removed
    }
    puts [format "clock: took %d delay buffers out of the chain in front of %s's register tree, latest free register %.3f ns" $removed $port $latest]
}

# Balance every register group in one window
# Most registers sit behind clock gates, and a gated register's clock passes the gate's feed buffer, the gate
# and its buffer more than a free one's. The tree builder balances the gates against its own estimate of the
# register tree, which the sizing above has changed. One window is therefore taken over every register, gated
# and free, and each gate's feed buffer is hung again on the free tree net nearest in time to where the middle
# of the gate's registers, halfway between the earliest and the latest, meets the middle of that window. A large
# group spreads over a few tenths of a nanosecond, so its middle, not its mean, keeps both its ends inside. The
# window shrinks as the gates move, so the step is taken twice. The memory branches are then hung again against
# the same window, so that the port registers, the capture flops and the gated groups share it. The registers
# and the free nets are timed once before each pass, because one more small load hardly moves them.
sta::worst_slack_cmd max
foreach port {clk_core clk_pose} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        lassign [register_arrivals $port] free gated
        lassign [window_centre $free $gated] earliest latest centre
        report_window $port $free $gated "before balancing pass $pass,"
        set open_nets [open_tree_nets $port]
        dict for {name times} $gated {
            set gate [$block findInst $name]
            set feed_buffer ""
            foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set feed_buffer [$iterm getInst] }
            }
            if {$feed_buffer eq "" || ![string match sg13g2_buf_* [[$feed_buffer getMaster] getName]]} continue
            move_feed $feed_buffer [expr {[midrange $times] - $centre}] $open_nets $name
        }
    }
}

# Balance the free leaves in the same window
# The builder's own skew among the free registers can fill most of the window. Each leaf buffer that drives
# only free registers, and whose registers' middle lies more than 0.15 ns from the window's middle, is hung again
# as a gate's feed is, and so is each free register that the builder hung on an upper level beside its buffers,
# where it arrives a level early. The memory capture flops are left to their branches below.
proc balance_free {port} {
    global capture_names
    set block [ord::get_db_block]
    lassign [register_arrivals $port] free gated
    lassign [window_centre $free $gated] earliest latest centre
    set open_nets [open_tree_nets $port]
    set leaves [dict create]
    foreach net [ungated_nets $port] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        set times {}
        foreach iterm [net_loads $net] {
            set register [$iterm getInst]
            if {![string match sg13g2_*df* [[$register getMaster] getName]] || [dict exists $capture_names [$register getName]]} {
                set times {}
                break
            }
            set time [clock_arrival $iterm]
            if {$time ne ""} { lappend times $time }
        }
        if {[llength $times]} { dict set leaves [$leaf getName] $times }
    }
    # Offer no net whose own leaf moves in this pass
    # The nets are timed once, before the moves, so a leaf hung on the net of a leaf that moves later in the pass
    # would be moved twice. Chains of such moves left registers at the late end of the window.
    set moving [dict create]
    dict for {name times} $leaves {
        if {abs([midrange $times] - $centre) <= 0.15} continue
        dict set moving [[[$block findInst $name] findITerm X] getNet] 1
    }
    set open_nets [lmap entry $open_nets {
        if {[dict exists $moving [lindex $entry 0]]} continue
        set entry
    }]

    set moved 0
    dict for {name times} $leaves {
        set error [expr {[midrange $times] - $centre}]
        if {abs($error) <= 0.15} continue
        incr moved [move_feed [$block findInst $name] $error $open_nets "the free leaf $name"]
    }

    # Move registers that the builder hung among the buffers of an upper level
    foreach net [ungated_nets $port] {
        set loads [net_loads $net]
        set buffers 0
        foreach iterm $loads {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$buffers == 0} continue
        foreach iterm $loads {
            set register [$iterm getInst]
            if {![string match sg13g2_*df* [[$register getMaster] getName]] || [dict exists $capture_names [$register getName]]} continue
            set time [clock_arrival $iterm]
            if {$time eq "" || abs($time - $centre) <= 0.15} continue
            incr moved [move_feed $register [expr {$time - $centre}] $open_nets "the register [$register getName]" CLK]
        }
    }
    puts "clock: hung $moved free leaves and registers of $port again"
    report_window $port {*}[register_arrivals $port] "after the free leaves,"
}
foreach port {clk_core clk_pose} {
    balance_free $port
}

# Hang each memory branch again in the new window
foreach memory [memory_instances] {
    set memory_name [string map {.u_ram ""} [$memory getName]]
    set branch_buffer [$block findInst clock_branch_buffer_$memory_name]
    if {$branch_buffer eq "NULL"} { error "no branch buffer for [$memory getName]" }
    lassign [register_arrivals clk_core $capture_names] free gated
    lassign [window_centre $free $gated] earliest latest centre
    set times {}
    foreach flop [capture_flops $memory] {
        set time [clock_arrival [$flop findITerm CLK]]
        if {$time eq ""} { error "no clock reaches [$flop getName]" }
        lappend times $time
    }
    set error [expr {[midrange $times] - $centre}]
    if {[move_feed $branch_buffer $error [open_tree_nets clk_core] [$memory getName]] || $error >= -0.1} continue

    # Delay a branch that no later net can take
    # One sg13g2_buf_2 in front of the branch buffer delays the memory and its capture flops alike, so the
    # memory's lead over them stays as it was.
    set input [$branch_buffer findITerm A]
    set upstream [$input getNet]
    set delayed [odb::dbNet_create $block clock_delay_$memory_name]
    $delayed setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_buffer_delay_$memory_name]
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$branch_buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_pin_nets $delay
    estimate_pin_nets $branch_buffer
    puts [format "clock: delayed the branch of %s, %.3f ns early, by one buffer" [$memory getName] [expr {-$error}]]
}
foreach port {clk_core clk_pose} {
    lassign [register_arrivals $port] free gated
    report_window $port $free $gated "after balancing,"
}

# Size again after the balancing
# A feed hung on a net lengthens its wire, which can take a register on the same net past the transition target.
size_tree [tree_drivers] "sizing after balancing,"

# Move a buffer that misses its targets at the largest size to the middle of its loads
# The builder places a few upper buffers hundreds of micrometres from the loads that they drive, and the largest
# size cannot drive that wire within the typical target. Such a buffer is moved to the centre of its loads, and
# the tree is sized again, so that the long wire is driven by the buffer above it.
set moved 0
foreach entry [tree_drivers] {
    lassign $entry driver net
    if {[[$driver getMaster] getName] ne [lindex $clock_sizes end] || [load_slew_ratio $net] <= 1.0} continue
    set sum_x 0
    set sum_y 0
    set loads [net_loads $net]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [$driver getLocation] old_x old_y
    $driver setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    estimate_pin_nets $driver
    puts [format "clock: moved %s %.0f um to the centre of its %d loads" [$driver getName] \
        [expr {double(abs($sum_x / [llength $loads] - $old_x) + abs($sum_y / [llength $loads] - $old_y)) / $dbu}] [llength $loads]]
    incr moved
}
if {$moved} {
    sta::find_delays
    size_tree [tree_drivers] "sizing after moving buffers,"
}

# Split the loads of a buffer that still misses its targets at the largest size
# Its loads lie too far apart for one buffer. A second buffer of the same size on the same input takes the half of
# the loads on one side of the median, along the longer side of their spread, and each sits at the middle of its half.
set split 0
foreach entry [tree_drivers] {
    lassign $entry driver net
    if {[[$driver getMaster] getName] ne [lindex $clock_sizes end] || [load_slew_ratio $net] <= 1.0} continue
    set input [[$driver findITerm A] getNet]
    if {[llength [net_loads $input]] >= $grade_fanout} {
        puts "clock: cannot split the loads of [$driver getName], whose input net is full"
        continue
    }
    set places {}
    foreach iterm [net_loads $net] {
        lassign [$iterm getAvgXY] found x y
        lappend places [list $x $y $iterm]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set places [lsort -integer -index $axis $places]
    set half [expr {[llength $places] / 2}]
    incr split
    set new_net [odb::dbNet_create $block clock_spread_split_$split]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_spread_split_${split}_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $new_net
    foreach {group target} [list [lrange $places 0 [expr {$half - 1}]] $new_net [lrange $places $half end] ""] {
        set sum_x 0
        set sum_y 0
        foreach place $group {
            lassign $place x y iterm
            incr sum_x $x
            incr sum_y $y
            if {$target ne ""} {
                $iterm disconnect
                $iterm connect $target
            }
        }
        set inst [expr {$target ne "" ? $buffer : $driver}]
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    estimate_pin_nets $buffer
    estimate_pin_nets $driver
    puts "clock: split the [llength $places] loads of [$driver getName] over two buffers"
}
if {$split} {
    sta::find_delays
    size_tree [tree_drivers] "sizing after splitting,"
    balance_free clk_core
    size_tree [tree_drivers] "sizing after balancing again,"
}

# Hang the launch registers of the slowest paths early in the window
# The configuration read mux runs from a few free address registers through 3 ns of logic that no sizing can
# shorten, so those registers are hung on the open tree net nearest the window's earliest arrival and the paths gain
# the difference. Only a free register whose outputs have less than 0.2 ns of setup slack at the slow corner moves,
# and only so far that its own input keeps 0.5 ns. Port registers stay, because sign-off holds the skew among
# them, and so do the memory capture flops. The target lies inside the window, so the skew does not grow.
proc hang_early {port} {
    global capture_names
    set block [ord::get_db_block]
    sta::find_delays
    lassign [register_arrivals $port] free gated
    lassign [window_centre $free $gated] earliest latest centre
    set open_nets [open_tree_nets $port]
    set port_nets [dict create]
    foreach net [clock_network $port] { dict set port_nets $net 1 }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [dict exists $capture_names [$inst getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {![dict exists $port_nets [$clock_pin getNet]] || [register_gate $clock_pin] ne ""} continue
        set name [string map {\\ {}} [$inst getName]]
        set output [get_pins -quiet $name/Q]
        set input [get_pins -quiet $name/D]
        if {$output eq "" || $input eq ""} continue
        set on_port 0
        foreach pin_name {D Q} {
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} { set on_port 1 }
        }
        if {$on_port} continue
        set output_slack [get_property $output slack_max]
        if {$output_slack >= 0.2} continue
        set time [clock_arrival $clock_pin]
        set gain [expr {min($time - $earliest - 0.02, [get_property $input slack_max] - 0.5)}]
        if {$gain <= 0.05} continue
        incr moved [move_feed $inst $gain $open_nets [format "the register %s, with %.3f ns of output slack," [$inst getName] $output_slack] CLK]
    }
    puts "clock: hung $moved registers of $port early for their output paths"
    report_window $port {*}[register_arrivals $port] "after hanging registers early,"
}
hang_early clk_core
size_tree [tree_drivers] "sizing after hanging registers early,"

# Hang the gates of the slowest capture groups late in the window
# The configuration response registers sit behind their own gate and capture the read mux, whose launch registers
# already hang at the window's earliest arrival, so the group's place in the window decides that path. A gate
# moves later when one of its registers has less than 0.2 ns of setup slack at its input and every one keeps at
# least 0.7 ns at its outputs, by no more than keeps its latest register inside the window and 0.5 ns at every
# output.
proc hang_gates_late {port} {
    set block [ord::get_db_block]
    sta::find_delays
    lassign [register_arrivals $port] free gated
    lassign [window_centre $free $gated] earliest latest centre
    set open_nets [open_tree_nets $port]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set gate [register_gate [$inst findITerm CLK]]
        if {$gate ne ""} { dict lappend members [$gate getName] $inst }
    }
    set moved 0
    dict for {name times} $gated {
        if {![dict exists $members $name]} continue
        set input_slack ""
        set output_slack ""
        foreach inst [dict get $members $name] {
            set register [string map {\\ {}} [$inst getName]]
            foreach {pin_name kind} {D input Q output} {
                set pin [get_pins -quiet $register/$pin_name]
                if {$pin eq ""} continue
                set slack [get_property $pin slack_max]
                set current [set ${kind}_slack]
                if {$current eq "" || $slack < $current} { set ${kind}_slack $slack }
            }
        }
        if {$input_slack eq "" || $output_slack eq "" || $input_slack >= 0.2 || $output_slack < 0.7} continue
        set gain [expr {min($latest - [tcl::mathfunc::max {*}$times] - 0.02, $output_slack - 0.5)}]
        if {$gain <= 0.05} continue
        set gate [$block findInst $name]
        set feed_buffer ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set feed_buffer [$iterm getInst] }
        }
        if {$feed_buffer eq "" || ![string match sg13g2_buf_* [[$feed_buffer getMaster] getName]]} continue
        incr moved [move_feed $feed_buffer [expr {-$gain}] $open_nets \
            [format "the gate %s, with %.3f ns of input slack and %.3f ns of output slack," $name $input_slack $output_slack]]
    }
    puts "clock: hung $moved gates of $port late for their input paths"
    report_window $port {*}[register_arrivals $port] "after hanging gates late,"
}
hang_gates_late clk_core
size_tree [tree_drivers] "sizing after hanging gates late,"

# Remove the buffers left driving nothing
set removed 1
set count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [net_loads $output]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr count
        set removed 1
    }
}
puts "clock: removed $count buffers that drove nothing"

save_stage 4_2_size
