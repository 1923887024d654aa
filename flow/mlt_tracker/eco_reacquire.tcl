# Tracker revision 2 in metal
source flow/mlt_tracker/setup.tcl
source $grade_dir/mlt_tracker_grade.tcl
set eco_dir $::env(ECO_DIR)

read_db $eco_dir/start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set used {}
set report [open $eco_dir/spares_used.tsv w]
puts $report [join {module cell master role} "\t"]

# Find an instance by name or stop
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# Return the net on one pin of an instance
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Return a pin's place in dbu
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] located x y
    return [list $x $y]
}

# Return the driver pin of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driver"
}

# Count a net's loads
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Return the drive step of a net's driver, the number that ends its master's name
proc drive {net} {
    if {[llength [$net getBTerms]]} { return 4 }
    set master [driver_master $net]
    if {![regexp {_(\d+)$} $master match step]} { return 1 }
    return $step
}

# Return the master name of a net's driver
proc driver_master {net} {
    return [[[[driver $net] getInst] getMaster] getName]
}

# Tell whether a net has wire on a layer whose masks revision 2 keeps
proc upper_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
                if {$via ne "NULL" && [[$via getTopLayer] getName] in {Metal5 TopMetal1}} { return 1 }
            } elseif {[[$shape getTechLayer] getName] in {Metal5 TopMetal1}} {
                return 1
            }
        }
    }
    return 0
}

# Stop on an existing net that the change must reroute but whose masks are kept
proc check_reroutable {net} {
    if {[upper_wire $net]} { error "eco: [$net getName] has wire on Via4 or Metal5 and cannot be routed again" }
}

# Read the places where an earlier route found no access, and tell whether a cell lies within 2 um of one
set blocked_places {}
set blocked_told {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
    set channel [open $::env(ECO_BLOCKED)]
    set blocked_places [split [string trim [read $channel]] "\n"]
    close $channel
}
proc blocked {inst} {
    global blocked_places dbu
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    foreach place $blocked_places {
        lassign $place x y
        if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
            if {![dict exists $::blocked_told [$inst getName]]} {
                puts "eco: [$inst getName] lies at a place that an earlier route could not reach, so it is left free"
                dict set ::blocked_told [$inst getName] 1
            }
            return 1
        }
    }
    return 0
}

# Take the free spare cell of a kind nearest a point
# Kinds are the module's cell names without their letter (flop, nand2, nor2, inv, nand3, aoi21, oai21, mux2,
# xor2, buf, diode).
proc take {kind point role} {
    global used report dbu
    lassign $point px py
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_(.+)_${kind}(_\[ab\])?\$" [$inst getName] match module]} continue
        if {[dict exists $used [$inst getName]] || [blocked $inst]} continue
        lassign [$inst getLocation] x y
        set gap [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $module] }
    }
    if {$best eq ""} { error "eco: no free spare $kind is left" }
    lassign $best gap inst module
    dict set used [$inst getName] $role
    puts $report [join [list $module [$inst getName] [[$inst getMaster] getName] $role] "\t"]
    puts [format "eco: %s is %s of module %s, %.1f um from its anchor" $role [$inst getName] $module \
        [expr {double($gap) / $dbu}]]
    return $inst
}

# Connect a pin to a net, freeing it from its tie or old net
proc wire {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    check_reroutable $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![string match spare_*_tie*_net [$old getName]]} { check_reroutable $old }
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    if {![$iterm isOutputSignal] && [$net getWire] ne "NULL" && [loads $net] >= $::grade_fanout} {
        error "eco: [$net getName] already drives $::grade_fanout loads"
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    dict set changed [$net getName] 1
}

# Create a net of the change
proc new_net {name} {
    global changed
    set net [odb::dbNet_create [ord::get_db_block] eco_reacquire_$name]
    dict set changed [$net getName] 1
    return $net
}

# Find the branch, of a net and the buffers it drives, that has a pin nearest a point and room for a load
# A net with wire on Via4 or Metal5, or with the grade's fanout of loads already, is passed over. So is one whose
# driver would carry the new branch beyond 150 um for each step of its drive (a buf_2 300 um), which keeps the new
# wire within the transition limit, unless the reach is not asked for. Returns the net and its nearest pin.
proc nearest_branch {net point {within_reach 1}} {
    global grade_fanout
    lassign $point px py
    set best ""
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set room [expr {![upper_wire $current] && [loads $current] < $grade_fanout}]
        set reach [expr {$within_reach ? [drive $current] * 150 * $::dbu : 1e12}]
        foreach iterm [$current getITerms] {
            lassign [pin_xy $iterm] x y
            set gap [expr {abs($x - $px) + abs($y - $py)}]
            if {$room && $gap <= $reach && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $current [list $x $y]]
            }
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend queue [pin_net [$iterm getInst] X]
            }
        }
    }
    return $best
}

# Return a net that carries a signal to a point: a branch of its tree within reach, or else a spare buf_4 put
# by the nearest branch with room, which then drives the rest of the way
proc tap {net point role} {
    set best [nearest_branch $net $point]
    if {$best ne ""} {
        puts "eco: $role is taken from [[lindex $best 1] getName]"
        return [lindex $best 1]
    }
    set nearest [nearest_branch $net $point 0]
    if {$nearest eq ""} { error "eco: no branch of [$net getName] can take a load for $role" }
    set buffer [take buf [lindex $nearest 2] "$role buffer"]
    set branch [nearest_branch $net [pin_xy [$buffer findITerm A]]]
    if {$branch eq ""} { error "eco: no branch of [$net getName] reaches the buffer of $role" }
    wire $buffer A [lindex $branch 1]
    set copy [new_net [string map {" " _} $role]]
    wire $buffer X $copy
    puts "eco: $role is taken from [[lindex $branch 1] getName] through [$buffer getName]"
    return $copy
}

# Walk back through buffers to the net that a register drives
proc tree_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return $net }
        set source [driver $net]
        if {![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} { return $net }
        set net [pin_net [$source getInst] A]
    }
}

# Stop unless a spare pin that the change leaves alone is tied low
proc tied_low {inst pin} {
    set net [pin_net $inst $pin]
    if {![string match spare_*_tie*_net [$net getName]] || [driver_master $net] ne "sg13g2_tielo"} {
        error "eco: [$inst getName]/$pin is not tied low"
    }
}

# Follow a register's output through buffers to its first other load
proc first_load {register} {
    set net [pin_net $register Q]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [pin_net $inst X]
            } else {
                return $iterm
            }
        }
        if {$next eq ""} { error "eco: [$register getName] has no load" }
        set net $next
    }
}

# Tell whether a clock net is an ungated leaf of clk_core
proc free_leaf {net} {
    if {![string match clknet_leaf_* [$net getName]]} { return 0 }
    while 1 {
        set source [driver $net]
        set master [[$source getInst] getMaster]
        if {[string match sg13g2_slgcp_* [$master getName]]} { return 0 }
        set input [[$source getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}] }
    }
}

# Put a new flop on the nearest ungated clk_core leaf with room and stitch it into a chain there
# The leaf keeps within the kit's fanout of 8 with one sink left spare, and has no wire on Via4 or Metal5. The flop
# takes the scan input of a reset register of that leaf, which then shifts from the new flop, and shares its
# reset and scan enable nets.
proc clock_and_scan {flop} {
    global dbu
    set point [pin_xy [$flop findITerm CLK]]
    lassign $point px py
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks > 6} continue
        lassign [pin_xy [driver $net]] x y
        set gap [expr {abs($x - $px) + abs($y - $py)}]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        if {![free_leaf $net] || [upper_wire $net]} continue
        # Pick a register of the leaf whose reset comes from the reset tree
        set neighbour ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
            set reset [[$inst findITerm RESET_B] getNet]
            if {[string match *tie* [driver_master $reset]]} continue
            if {[upper_wire [pin_net $inst SCD]]} continue
            set neighbour $inst
            break
        }
        if {$neighbour eq ""} continue
        set best [list $gap $net $neighbour $sinks]
    }
    if {$best eq ""} { error "eco: no free clk_core leaf with room is near [$flop getName]" }
    lassign $best gap leaf neighbour sinks
    puts [format "eco: %s joins %s (%d sinks), %.1f um from its buffer, and shifts into %s" [$flop getName] \
        [$leaf getName] $sinks [expr {double($gap) / $dbu}] [$neighbour getName]]
    wire $flop CLK $leaf
    foreach pin {RESET_B SCE} {
        wire $flop $pin [tap [tree_root [pin_net $neighbour $pin]] [pin_xy [$flop findITerm $pin]] "[$flop getName] $pin"]
    }
    set scan_in [pin_net $neighbour SCD]
    wire $neighbour SCD [pin_net $flop Q]
    wire $flop SCD $scan_in
}

# Shadow REACQUIRE register
# It sits beside LINE_ENABLE's shadow clock gate and loads through the module's mux2. The gate's enable net runs
# on Metal5, so the enable is decoded afresh by a spare NOR2 from the two terms that the gate's own NOR2 reads.
# One term lies on the configuration read mux's critical path, so the NOR2 sits by that term's source, and a
# spare buf_4 carries the enable to the register.
set shadow_gate [instance {u_config_regs.g_shadow\[3\].u_gate.u_cell}]
set enable_nor [[driver [pin_net $shadow_gate GATE]] getInst]
if {![string match sg13g2_nor2_* [[$enable_nor getMaster] getName]]} { error "eco: the shadow enable of LINE_ENABLE is not a NOR2" }
set shadow [take flop [pin_xy [$shadow_gate findITerm GATE]] "shadow REACQUIRE register"]
set shadow_q [new_net shadow]
wire $shadow Q $shadow_q
set shadow_load [take mux2 [pin_xy [$shadow findITerm D]] "shadow load select"]
set term_a [tree_root [pin_net $enable_nor A]]
set enable_gate [take nor2 [pin_xy [driver $term_a]] "shadow load enable"]
foreach pin {A B} {
    set term [tree_root [pin_net $enable_nor $pin]]
    wire $enable_gate $pin [tap $term [pin_xy [$enable_gate findITerm $pin]] "enable term [string tolower $pin]"]
}
set enable_net [new_net shadow_enable_n]
wire $enable_gate Y $enable_net
set enable_buffer [take buf [pin_xy [$enable_gate findITerm Y]] "shadow load enable buffer"]
wire $enable_buffer A $enable_net
set enable_copy [new_net shadow_enable]
wire $enable_buffer X $enable_copy
wire $shadow_load S $enable_copy
wire $shadow_load A0 $shadow_q

# Take write data bit 8 from the branch of its tree nearest the select
set data_bit ""
foreach inst [$block getInsts] {
    if {[string match {u_config_regs.g_shadow\\\[*\\\].stored\\\[8\\\]*} [$inst getName]]} {
        set data_bit [pin_net $inst D]
        break
    }
}
if {$data_bit eq ""} { error "eco: no shadow register holds bit 8" }
wire $shadow_load A1 [tap [tree_root $data_bit] [pin_xy [$shadow_load findITerm A1]] "write data bit 8"]
set shadow_d [new_net shadow_next]
wire $shadow_load X $shadow_d
wire $shadow D $shadow_d
clock_and_scan $shadow

# Drive the shadow bit to the active register, and through a repeater half way to the packet entry
set entry_registers [list [instance {u_label_output.queue_entry\[0\]$_DFF_P_}] \
                          [instance {u_label_output.queue_entry\[1\]$_SDFF_PP0_}] \
                          [instance {u_label_output.queue_entry\[8\]$_SDFF_PP0_}]]
set points [lmap inst $entry_registers { pin_xy [$inst findITerm D] }]
set entry_point [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / 3}] \
                      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / 3}]]
set shadow_buffer [take buf [pin_xy [$shadow findITerm Q]] "shadow bit buffer"]
set shadow_copy [new_net shadow_copy]
wire $shadow_buffer A $shadow_q
wire $shadow_buffer X $shadow_copy
lassign [pin_xy [$shadow findITerm Q]] shadow_x shadow_y
set shadow_repeater [take buf [list [expr {($shadow_x + [lindex $entry_point 0]) / 2}] \
    [expr {($shadow_y + [lindex $entry_point 1]) / 2}]] "shadow bit repeater"]
set shadow_far [new_net shadow_far]
wire $shadow_repeater A $shadow_copy
wire $shadow_repeater X $shadow_far

# Active REACQUIRE register
# It sits by the branch of apply, the active set's clock gate enable, that has room for a load and lies nearest
# the gate interpolator's case register. It loads through its module's mux2, and a spare buf_4 drives it to the
# case logic.
set case_high [instance {u_gate_interp.step_case\[1\]$_DFF_P_}]
set case_low [instance {u_gate_interp.step_case\[0\]$_DFF_P_}]
set apply_root [tree_root [pin_net [instance u_config_regs.u_active_gate.u_cell] GATE]]
set apply_branch [nearest_branch $apply_root [pin_xy [$case_high findITerm D]] 0]
if {$apply_branch eq ""} { error "eco: no branch of apply can take a load" }
set active [take flop [lindex $apply_branch 2] "active REACQUIRE register"]
set active_q [new_net active]
wire $active Q $active_q
set active_load [take mux2 [pin_xy [$active findITerm D]] "active load select"]
wire $active_load S [tap $apply_root [pin_xy [$active_load findITerm S]] "apply"]
wire $active_load A0 $active_q
wire $active_load A1 $shadow_copy
set active_d [new_net active_next]
wire $active_load X $active_d
wire $active D $active_d
clock_and_scan $active
set active_buffer [take buf [pin_xy [$active findITerm Q]] "active bit buffer"]
set active_copy [new_net active_copy]
wire $active_buffer A $active_q
wire $active_buffer X $active_copy

# Force the acquisition case while REACQUIRE is active
# Each case bit is ANDed with the inverted register: a NAND2 and an inverter for the high bit, and for the low
# bit a NAND2 and a NOR2 whose other input stays tied low.
set anchor [pin_xy [$case_high findITerm D]]
set keep [take inv $anchor "inverted REACQUIRE"]
set keep_net [new_net keep_prediction]
wire $keep A $active_copy
wire $keep Y $keep_net
set case_gates [list 1 $case_high [take nand2 $anchor "case bit 1 NAND2"] [take inv $anchor "case bit 1 inverter"] \
                    0 $case_low [take nand2 $anchor "case bit 0 NAND2"] [take nor2 $anchor "case bit 0 inverter"]]
foreach {bit register and_gate inverter} $case_gates {
    if {[[$inverter getMaster] getName] eq "sg13g2_nor2_1"} { tied_low $inverter B }
    set old [pin_net $register D]
    set inverted [new_net case_${bit}_n]
    wire $and_gate A $old
    wire $and_gate B $keep_net
    wire $and_gate Y $inverted
    wire $inverter A $inverted
    set revised [new_net case_$bit]
    wire $inverter Y $revised
    wire $register D $revised
}

# Decode the registered response address
# Only addresses 0x00 and 0x04 answer without error and with address bits 5, 4, 1 and 0 clear, so those bits and
# the error bit find both, and bit 2 tells them apart.
proc response_register {bit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "response_data\\\\\\\[$bit\\\\\\\]\$*" [$inst getName]]} { return $inst }
    }
    error "eco: no response register for bit $bit"
}
set error_bit [response_register 62]
set decoded {}
foreach bit {40 41 44 45 62} {
    lappend decoded [pin_net [response_register $bit] Q]
}
set points [lmap net $decoded { pin_xy [driver $net] }]
set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / 5}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / 5}]]
set low_clear [take nor2 $anchor "address bits 1 and 0 clear"]
set high_clear [take nor2 $anchor "address bits 5 and 4 clear"]
set error_clear [take inv $anchor "error bit clear"]
set other_address [take nand3 $anchor "other address or error"]
set known_address [take inv $anchor "address 0x00 or 0x04"]
set known_buffer [take buf $anchor "address 0x00 or 0x04 buffer"]
foreach {gate pin net} [list $low_clear A [lindex $decoded 0] $low_clear B [lindex $decoded 1] \
                             $high_clear A [lindex $decoded 2] $high_clear B [lindex $decoded 3] \
                             $error_clear A [lindex $decoded 4]] {
    check_reroutable $net
    wire $gate $pin $net
}
foreach {name gate} [list low_clear $low_clear high_clear $high_clear error_clear $error_clear] {
    set net [new_net $name]
    wire $gate Y $net
    wire $other_address [dict get {low_clear A high_clear B error_clear C} $name] $net
}
set other_net [new_net other_address]
wire $other_address Y $other_net
wire $known_address A $other_net
set known_net [new_net known_address]
wire $known_address Y $known_net
wire $known_buffer A $known_net
set known_copy [new_net known_copy]
wire $known_buffer X $known_copy

# Buffer address bit 2 to the packet entry
set bit_two [pin_net [response_register 42] Q]
check_reroutable $bit_two
set bit_two_buffer [take buf [pin_xy [driver $bit_two]] "address bit 2 buffer"]
wire $bit_two_buffer A $bit_two
set bit_two_copy [new_net address_bit_2]
wire $bit_two_buffer X $bit_two_copy

# Revise bits 0, 1 and 8 at the packet entry
# Bits 1 and 8 change on the response side of their entry gates, which the frame marker clears. Bit 0 changes at
# the entry register's D pin, so its change is qualified by the marker, taken from bit 1's entry gate. An ID
# response always holds bit 0 set and bit 1 clear, and a LINE_ENABLE response bit 8 clear, so the gates below give
# exactly ID 0x4D4C5402 and the shadow REACQUIRE bit.
set entry_0 [lindex $entry_registers 0]
set entry_1 [lindex $entry_registers 1]
set entry_8 [lindex $entry_registers 2]
set gate_1 [[driver [pin_net $entry_1 D]] getInst]
set gate_8 [[driver [pin_net $entry_8 D]] getInst]
set load_1 [first_load [response_register 1]]
set load_8 [first_load [response_register 8]]
if {[$load_1 getInst] ne $gate_1 || [$load_8 getInst] ne $gate_8} { error "eco: bits 1 and 8 do not reach their entry gates as expected" }

set bit_eight_select [take mux2 [pin_xy $load_8] "response bit 8 or shadow REACQUIRE"]
set enable_gate [take nand2 [pin_xy [$bit_eight_select findITerm S]] "not a LINE_ENABLE response"]
set bit_one_gate [take oai21 [pin_xy $load_1] "response bit 1 or ID"]
set bit_one_inverter [take inv [pin_xy [$bit_one_gate findITerm A1]] "response bit 1 inverted"]
set identity_gate [take nand2 [pin_xy [$bit_one_gate findITerm B1]] "not an ID response"]
set bit_two_low [take inv [pin_xy [$identity_gate findITerm B]] "address bit 2 inverted"]
set bit_zero_gate [take mux2 [pin_xy [$entry_0 findITerm D]] "entry bit 0 cleared for ID"]
set identity_entry [take nor2 [pin_xy [$bit_zero_gate findITerm S]] "ID response, not a marker"]
set marker [tap [tree_root [pin_net $gate_1 A]] [pin_xy [$identity_entry findITerm B]] "frame marker"]

set bit_two_n [new_net address_bit_2_n]
wire $bit_two_low A $bit_two_copy
wire $bit_two_low Y $bit_two_n
set identity_n [new_net identity_n]
wire $identity_gate A $known_copy
wire $identity_gate B $bit_two_n
wire $identity_gate Y $identity_n
set enable_n [new_net line_enable_n]
wire $enable_gate A $known_copy
wire $enable_gate B $bit_two_copy
wire $enable_gate Y $enable_n

# Bit 1: response bit 1 or ID, through an OAI21 whose A2 stays tied low
tied_low $bit_one_gate A2
set response_1 [$load_1 getNet]
check_reroutable $response_1
set response_1_n [new_net response_1_n]
wire $bit_one_inverter A $response_1
wire $bit_one_inverter Y $response_1_n
wire $bit_one_gate A1 $response_1_n
wire $bit_one_gate B1 $identity_n
set revised_1 [new_net response_1]
wire $bit_one_gate Y $revised_1
wire $gate_1 [[$load_1 getMTerm] getName] $revised_1

# Bit 8: the shadow bit for a LINE_ENABLE response, else response bit 8
set response_8 [$load_8 getNet]
check_reroutable $response_8
wire $bit_eight_select S $enable_n
wire $bit_eight_select A0 $shadow_far
wire $bit_eight_select A1 $response_8
set revised_8 [new_net response_8]
wire $bit_eight_select X $revised_8
wire $gate_8 [[$load_8 getMTerm] getName] $revised_8

# Bit 0: cleared for an ID response that is not a marker, through a mux2 whose A1 stays tied low
tied_low $bit_zero_gate A1
set identity_now [new_net identity_entry]
wire $identity_entry A $identity_n
wire $identity_entry B $marker
wire $identity_entry Y $identity_now
set entry_0_d [pin_net $entry_0 D]
wire $bit_zero_gate A0 $entry_0_d
wire $bit_zero_gate S $identity_now
set revised_0 [new_net entry_0]
wire $bit_zero_gate X $revised_0
wire $entry_0 D $revised_0

# Protect each pin that broke the antenna rule in an earlier route with the nearest open spare diode
# A diode needs no base layer change, because every module holds two open ones.
if {[info exists ::env(ECO_DIODES)] && [file exists $::env(ECO_DIODES)]} {
    set channel [open $::env(ECO_DIODES)]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line name pin
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name to protect" }
        set victim ""
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} { set victim $iterm }
        }
        if {$victim eq ""} { error "eco: no pin $pin on $name" }
        wire [take diode [pin_xy $victim] "diode at $pin"] A $net
    }
    close $channel
}

# Drop the wires of every changed net and list them
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $report
set channel [open $eco_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "eco: [dict size $used] spare cells used, [dict size $changed] nets changed, listed in $eco_dir/changed_nets.txt"
write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
