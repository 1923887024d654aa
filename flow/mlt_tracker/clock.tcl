# Tracker clock tree
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/mlt_tracker/memory.tcl
set_thread_count $threads

# Open the placed database with both corners
open_stage $build_dir/3_4_place.odb $corners
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the grade's clock rule
source $grade_dir/clock_rule.tcl
if {[join $clock_trunk_layers -] ne $clock_layers} { error "the grade puts clock trunks on $clock_trunk_layers, the flow on $clock_layers" }

# Take the memory branches off the tree
# The tree builder would put the memories on a macro tree of their own and scatter their capture flops over
# several branches. Each memory and its capture flops get one branch of their own once the tree stands.
foreach memory [memory_instances] {
    [$memory findITerm A_CLK] disconnect
    foreach flop [capture_flops $memory] {
        [$flop findITerm CLK] disconnect
    }
}

# Build the tree
# Clusters of at most 8 sinks keep every leaf buffer within the kit's fanout limit. The grade's rule goes on
# afterwards, on the nets above the leaf level only.
set balancing [expr {$clock_balancing_loads ? {} : {-dont_use_dummy_load}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -tree_buf $clock_tree_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_buffer $clock_sink_buffer -distance_between_buffers $clock_buffer_distance {*}$balancing -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Place a new clock buffer between two nets
proc add_clock_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Measure the register clocks the branches must meet
set register_times {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set time [clock_arrival $clock_pin]
    if {$time ne ""} { lappend register_times $time }
}
set register_times [lsort -real $register_times]
set target [lindex $register_times [expr {[llength $register_times] / 2}]]
puts [format "clock: register clocks arrive at %.3f to %.3f ns, median %.3f ns" [lindex $register_times 0] [lindex $register_times end] $target]

# Find the tree's buffered nets with room for one more load
# Only nets ahead of every clock gate qualify: a memory hung behind a gate would be clocked only while the gate
# is open.
set open_nets {}
foreach net [ungated_nets clk_core] {
    if {[llength [net_loads $net]] >= $grade_fanout} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend open_nets [list $net $iterm]
        }
    }
}

# Build one branch for each memory and its capture flops
# The branch buffer hangs on the open tree net nearest in time to the median less two stages, and drives a leaf
# buffer for each run of up to 8 capture flops along the channel and one for the memory alone. The memory's leaf
# buffer has a single load, so its clock leads the flops' by a few tens of picoseconds.
# The stage delay is half the branch's delay from its buffer's input to its capture flops' clock pins at the slow
# corner, 0.22 to 0.26 ns on the sized tree.
set stage_delay 0.24
foreach memory [memory_instances] {
    set memory_name [string map {.u_ram ""} [$memory getName]]
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach flop [capture_flops $memory] {
        lassign [$flop getLocation] x y
        lappend flops [list $x $flop]
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set best ""
    set best_cost 1e9
    foreach entry $open_nets {
        lassign $entry net driver
        if {[llength [net_loads $net]] >= $grade_fanout} continue
        set time [clock_arrival $driver]
        if {$time eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
        set cost [expr {abs($time + 2 * $stage_delay - $target) + $distance / 2000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} { error "no tree net has room for the branch of [$memory getName]" }
    set branch [odb::dbNet_create $block clock_branch_$memory_name]
    $branch setSigType CLOCK
    add_clock_buffer clock_branch_buffer_$memory_name $clock_leaf_buffer $best $branch $centre_x $centre_y
    set index 0
    set run_list [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
    for {set first 0} {$first < [llength $run_list]} {incr first $grade_fanout} {
        set members [lrange $run_list $first [expr {$first + $grade_fanout - 1}]]
        set leaf [odb::dbNet_create $block clock_leaf_${memory_name}_$index]
        $leaf setSigType CLOCK
        lassign [[lindex $members [expr {[llength $members] / 2}]] getLocation] x y
        add_clock_buffer clock_leaf_buffer_${memory_name}_$index $clock_leaf_buffer $branch $leaf $x $y
        foreach flop $members {
            [$flop findITerm CLK] connect $leaf
        }
        incr index
    }
    set memory_net [odb::dbNet_create $block clock_$memory_name]
    $memory_net setSigType CLOCK
    lassign [[$memory findITerm A_CLK] getAvgXY] found x y
    add_clock_buffer clock_buffer_$memory_name $clock_leaf_buffer $branch $memory_net $x $y
    [$memory findITerm A_CLK] connect $memory_net
    puts "clock: [$memory getName] and its [llength $flops] capture flops hang on [$best getName] through $index leaf buffers"
}

# Give each clock gate one buffer
# The gate alone would drive its registers too slowly for the clock transition limit.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set loads [net_loads $gated]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} continue
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
    puts "clock: buffered [$inst getName]"
}

# Feed each clock gate from a buffer beside it
# The global router keeps to the clock layers only the clock nets that reach no register clock pin, and it
# counts a clock gate's clock pin as one. With a buffer beside each gate, the tree net above it reaches buffers
# only and stays on Metal4 and Metal5. The feed switches in every cycle and drives one gate pin, so it starts
# at the smallest size and the sizing stage enlarges it only where its load needs it.
set feed_buffer [lindex $clock_sizes 0]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set tree_net [$clock_pin getNet]
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
    set gate_net [odb::dbNet_create $block $name]
    $gate_net setSigType CLOCK
    lassign [$inst getLocation] x y
    add_clock_buffer ${name}_buffer $feed_buffer $tree_net $gate_net $x $y
    $clock_pin disconnect
    $clock_pin connect $gate_net
}

# Split clock nets over the fanout limit
# The tree builder can leave a branch root with more loads than the kit's limit, so each such net gets one more
# level of buffers, one for each run of up to 8 loads in the order of their position.
foreach port {clk_core clk_pose} {
    foreach net [clock_network $port] {
        set loads [net_loads $net]
        if {[llength $loads] <= $grade_fanout} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set entries {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend entries [list [expr {$x + $y}] $iterm $x $y]
        }
        set entries [lsort -integer -index 0 $entries]
        set index 0
        for {set first 0} {$first < [llength $entries]} {incr first $grade_fanout} {
            set members [lrange $entries $first [expr {$first + $grade_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach entry $members {
                incr sum_x [lindex $entry 2]
                incr sum_y [lindex $entry 3]
            }
            set name [string map {\\ {} [ _ ] _} [$net getName]]_split_$index
            set split_net [odb::dbNet_create $block $name]
            $split_net setSigType CLOCK
            add_clock_buffer ${name}_buffer [[$driver getMaster] getName] $net $split_net \
                [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            foreach entry $members {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $split_net
            }
            incr index
        }
        puts "clock: split the [llength $loads] loads of [$net getName] over $index buffers"
    }
}

# Mark the tree's nets as clock nets
foreach port {clk_core clk_pose} {
    foreach net [clock_network $port] {
        $net setSigType CLOCK
    }
}

# Connect the supplies of new cells
global_connect
save_stage 4_1_tree
