# Tracker spare cell trial in metal
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

set trial_dir $::env(TRIAL_DIR)
set step $::env(TRIAL_STEP)
set changed_file $trial_dir/changed_nets.txt
# The flop is taken at least this far from the NAND2, in um, so that its freed input is reached over more than
# 250 um of wire, beyond what the antenna rule allows on a bare spare gate
set long_reach 300.0

# Return the module of every spare cell of one kind, with the position of one of its pins in dbu
proc spare_pins {block cell pin} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(.+)_$cell\$" [$inst getName] match module]} continue
        lassign [[$inst findITerm $pin] getAvgXY] located x y
        lappend found [list $module $x $y $inst]
    }
    return $found
}

# Tell whether a net may take one more load in the trial
# Only plain data nets qualify: one driver, a few loads, no port, clock pin, spare or tie cell, and no routing rule.
proc plain_net {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
    if {[$net getNonDefaultRule] ne "NULL" || [string match scan* [$net getName]]} { return 0 }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match *tie* [$master getName]]} { return 0 }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    return [expr {$drivers == 1 && $loads >= 1 && $loads <= 4}]
}

# Free a spare input from its tie cell and connect it to a net
proc rewire {iterm net} {
    global changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    puts "trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# Read the names of the changed nets, as a dictionary
proc changed_nets {} {
    global changed_file
    set channel [open $changed_file]
    set names {}
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set names $name 1
    }
    close $channel
    return $names
}

# Return the NETS entries of a DEF file by net name, and the text before and after them
# An entry starts with "- name" and ends on the first line that ends with a semicolon.
proc def_nets {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set head {}
    set tail {}
    set names {}
    set entries {}
    set section head
    set current ""
    foreach line $lines {
        switch $section {
            head {
                lappend head $line
                if {[regexp {^NETS [0-9]+ ;} $line]} { set section nets }
            }
            nets {
                if {[regexp {^END NETS} $line]} {
                    lappend tail $line
                    set section tail
                } elseif {$current eq ""} {
                    if {![regexp {^\s*- (\S+)} $line match current]} { error "trial: unread NETS line in $path: $line" }
                    lappend names $current
                    dict set entries $current [list $line]
                    if {[regexp {;\s*$} $line]} { set current "" }
                } else {
                    dict lappend entries $current $line
                    if {[regexp {;\s*$} $line]} { set current "" }
                }
            }
            tail {
                lappend tail $line
            }
        }
    }
    if {$section ne "tail"} { error "trial: $path has no complete NETS section" }
    return [list $head $names $entries $tail]
}

switch $step {
    edit {
        # Open the copy of the routed database
        read_db $trial_dir/start.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set changed {}

        # Pick the spare NAND2 nearest the core's centre
        set core [$block getCoreArea]
        set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
        set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
        set nand2 ""
        foreach candidate [spare_pins $block nand2_a Y] {
            lassign $candidate module x y inst
            set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$nand2 eq "" || $gap < [lindex $nand2 0]} { set nand2 [list $gap $module $x $y $inst] }
        }
        if {$nand2 eq ""} { error "trial: the database holds no spare NAND2" }
        lassign $nand2 gap nand2_module nand2_x nand2_y nand2_inst

        # Pick the nearest spare flop in another module beyond the long reach
        set flop ""
        foreach candidate [spare_pins $block flop_a D] {
            lassign $candidate module x y inst
            set gap [expr {abs($x - $nand2_x) + abs($y - $nand2_y)}]
            if {$module eq $nand2_module || $gap < $long_reach * $dbu} continue
            if {$flop eq "" || $gap < [lindex $flop 0]} { set flop [list $gap $module $x $y $inst] }
        }
        if {$flop eq ""} { error "trial: no spare flop lies beyond $long_reach um of $nand2_module" }
        lassign $flop flop_gap flop_module flop_x flop_y flop_inst
        puts [format "trial: NAND2 of module %s, flop of module %s, %.1f um apart" $nand2_module $flop_module \
            [expr {double($flop_gap) / $dbu}]]

        # Pick the two nearest plain data nets for the NAND2's inputs
        set sources {}
        foreach net [$block getNets] {
            if {![plain_net $net]} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] located x y
                lappend sources [list [expr {abs($x - $nand2_x) + abs($y - $nand2_y)}] $net]
            }
        }
        set sources [lrange [lsort -integer -index 0 $sources] 0 1]
        if {[llength $sources] < 2} { error "trial: fewer than two data nets qualify" }

        # Gate the two signals in the spare NAND2 and send the result to the far spare flop
        # The flop's clock stays tied, so the change leaves the clock tree and the function as they were.
        $nand2_inst setDoNotTouch 0
        foreach pin {A B} source $sources {
            rewire [$nand2_inst findITerm $pin] [lindex $source 1]
        }
        set gated [odb::dbNet_create $block spare_trial_gated]
        [$nand2_inst findITerm Y] connect $gated
        rewire [$flop_inst findITerm D] $gated
        $nand2_inst setDoNotTouch 1

        # Protect the long input with the flop module's spare diode if asked
        if {[info exists ::env(TRIAL_DIODE)] && $::env(TRIAL_DIODE)} {
            set diode [$block findInst spare_${flop_module}_diode_a]
            if {$diode eq "NULL"} { error "trial: module $flop_module has no diode_a" }
            $diode setDoNotTouch 0
            rewire [$diode findITerm A] $gated
            $diode setDoNotTouch 1
        }

        # Drop the wires of every changed net
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set channel [open $changed_file w]
        puts $channel [join [lsort [dict keys $changed]] "\n"]
        close $channel
        puts "trial: [dict size $changed] nets changed, listed in $changed_file"
        write_db $trial_dir/edited.odb
        write_def $trial_dir/edited.def
    }

    route {
        # Read the edited design from its DEF
        # The session starts from the DEF, because the router crashes on held special wiring read from a database.
        read_views
        read_def $trial_dir/edited.def
        set block [ord::get_db_block]
        set names [changed_nets]
        foreach name [dict keys $names] {
            if {[$block findNet $name] eq "NULL"} { error "trial: changed net $name is missing from the DEF" }
        }

        # Hold every other net as special wiring
        # The router moves the wires of neighbouring nets and ignores FIXED wires and dont_touch, but it never moves
        # special wiring. Each held net's shapes become special boxes of the same size, so the changed nets are
        # routed around them.
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set iterator [odb::dbWirePathItr]
        set held 0
        set boxes 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set special [odb::dbSWire_create $net ROUTED]
                $iterator begin $wire
                while {[$iterator getNextPath $path]} {
                    while {[$iterator getNextShape $path_shape]} {
                        set shape [$path_shape cget -shape]
                        if {[$shape isVia]} {
                            lassign [$shape getViaXY] x y
                            set via [$shape getTechVia]
                            if {$via eq "NULL"} { set via [$shape getVia] }
                            odb::dbSBox_create $special $via $x $y NONE
                        } else {
                            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                                [$shape xMax] [$shape yMax] NONE
                        }
                        incr boxes
                    }
                }
                odb::dbWire_destroy $wire
            }
            $net setSpecial
            incr held
        }
        puts "trial: held $held nets as $boxes special shapes, routing [dict size $names]"

        # Route the changed nets alone
        set_routing_layers -signal $routing_layers -clock $clock_layers
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion -verbose
        detailed_route -output_drc $trial_dir/route_drc.rpt -droute_end_iter 20 -verbose 1
        set violations [check_antennas -report_file $trial_dir/route_antenna.txt]
        puts "trial: $violations changed nets break the antenna rule"
        set channel [open $trial_dir/route_antenna_count.txt w]
        puts $channel $violations
        close $channel
        write_def $trial_dir/routed.def
    }

    splice {
        # Put the new wiring of the changed nets into the edited DEF
        lassign [def_nets $trial_dir/edited.def] head names entries tail
        # The routed DEF lists every net under NETS, the held ones with their wiring under SPECIALNETS, so only
        # the changed nets' entries are taken from it.
        lassign [def_nets $trial_dir/routed.def] routed_head routed_names routed_entries routed_tail
        set changed [changed_nets]
        foreach name [dict keys $changed] {
            if {![dict exists $routed_entries $name] || ![dict exists $entries $name]} {
                error "trial: changed net $name is missing from a DEF"
            }
        }
        set lines $head
        set replaced 0
        foreach name $names {
            if {[dict exists $changed $name]} {
                lappend lines {*}[dict get $routed_entries $name]
                incr replaced
            } else {
                lappend lines {*}[dict get $entries $name]
            }
        }
        lappend lines {*}$tail
        set channel [open $trial_dir/6_final.def w]
        puts -nonewline $channel [join $lines "\n"]
        close $channel
        puts "trial: spliced $replaced routed nets into $trial_dir/6_final.def"

        # Write the trial's database from the spliced DEF
        read_views
        read_def $trial_dir/6_final.def
        write_db $trial_dir/6_final.odb
        puts "trial: wrote $trial_dir/6_final.odb"
    }

    report {
        # Measure the changed nets
        read_db $trial_dir/6_final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set iterator [odb::dbWirePathItr]
        set report [open $trial_dir/changed_nets.tsv w]
        puts $report [join {net pins length_um layers vias} "\t"]
        set longest ""
        foreach name [dict keys [changed_nets]] {
            set net [$block findNet $name]
            set pins [llength [$net getITerms]]
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                if {$pins > 1} { error "trial: changed net $name has $pins pins and no wire" }
                puts $report [join [list $name $pins 0 - 0] "\t"]
                continue
            }
            set lengths {}
            set vias 0
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        incr vias
                        continue
                    }
                    set layer [[$shape getTechLayer] getName]
                    set run [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
                    dict incr lengths $layer $run
                }
            }
            set total [expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / $dbu}]
            set layers [lmap {layer run} $lengths { format "%s:%.1f" $layer [expr {double($run) / $dbu}] }]
            puts $report [join [list $name $pins [format %.1f $total] [join $layers ,] $vias] "\t"]
            puts [format "trial: %s, %d pins, %.1f um (%s), %d vias" $name $pins $total [join $layers ", "] $vias]
            if {$longest eq "" || $total > [lindex $longest 1]} { set longest [list $name $total] }
        }
        close $report

        # Report the antenna ratios of the longest changed net
        lassign $longest name total
        puts [format "trial: the longest changed net is %s at %.1f um" $name $total]
        check_antennas -verbose -net $name -report_file $trial_dir/antenna_longest.txt
        set violations [check_antennas -report_file $trial_dir/antenna.txt]
        puts "trial: $violations antenna violations in the trial's database"
    }

    default {
        error "trial: unknown step $step"
    }
}
