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

# Drive each memory channel's inputs from its own mouth
# A net into a channel from a driver outside it, or into two channels, crosses a macro when routed straight, and
# the macros block Metal1 to Metal4. Global placement's buffers in front of the memories are taken out, since it
# put some of them in the wrong channel. Then each channel that a net reaches from outside gets a buffer just
# outside the stack at the channel's mouth, so that the net between the driver and the buffers stays off the
# stacks and only the buffer's own net runs along the channel.
proc split_memory_inputs {channel halo buffer_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set clearance [expr {round(($halo + 5.0) * $dbu)}]
    set half_channel [expr {round($channel * $dbu / 2)}]
    set master [[ord::get_db] findMaster $buffer_master]

    # Find each memory's channel from its orientation: the pins of an R0 memory face down, of an MX one up
    foreach memory [memory_instances] {
        set box [$memory getBBox]
        if {[$memory getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $half_channel}]
        } else {
            set y [expr {[$box yMax] + $half_channel}]
        }
        if {[$box xMin] < $core_centre} {
            set x [expr {[$box xMax] + $clearance}]
        } else {
            set x [expr {[$box xMin] - $clearance - [$master getWidth]}]
        }
        set channel_of([$memory getName]) [list $x $y [$box xMin] [$box xMax]]
    }

    # Take out global placement's buffers in front of the memories
    set placed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set feeds_memory 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set feeds_memory 1 }
        }
        if {$feeds_memory && $driver ne "" && [string match place* [$driver getName]] &&
            [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend placed [$driver getName]
        }
    }
    if {[llength $placed]} {
        remove_buffers {*}$placed
    }

    # Buffer each channel that a net reaches from outside
    set buffered 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set groups [dict create]
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} { set driver $inst }
            if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} continue
            dict lappend groups $channel_of([$inst getName]) $iterm
        }
        if {[dict size $groups] == 0 || $driver eq "" || [string match *tie* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        set index 0
        dict for {place iterms} $groups {
            lassign $place x y x_min x_max
            if {[dict size $groups] == 1 && $driver_x >= $x_min && $driver_x <= $x_max &&
                abs($driver_y - $y) <= $half_channel} continue
            set name [string map {\\ {} [ _ ] _ . _} [$net getName]]_channel_$index
            set channel_net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $channel_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $channel_net
            }
            incr index
            incr buffered
        }
    }
    puts "memory: took out [llength $placed] placement buffers and added $buffered channel buffers at the mouths"
    return $buffered
}
