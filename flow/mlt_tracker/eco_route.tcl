# Tracker metal ECO routing
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
source flow/lib/session.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set changed_file $eco_dir/changed_nets.txt
# Changed nets are routed below Via4, so that the masks from Via4 up stay those of the start database
set eco_layers Metal2-Metal4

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
                    if {![regexp {^\s*- (\S+)} $line match current]} { error "eco: unread NETS line in $path: $line" }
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
    if {$section ne "tail"} { error "eco: $path has no complete NETS section" }
    return [list $head $names $entries $tail]
}

switch $step {
    route {
        # Read the edited design from its DEF
        # The session starts from the DEF, because the router crashes on held special wiring read from a database.
        read_views
        read_def $eco_dir/edited.def
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set names [changed_nets]
        foreach name [dict keys $names] {
            if {[$block findNet $name] eq "NULL"} { error "eco: changed net $name is missing from the DEF" }
        }

        # Hold every other net as special wiring
        # The router moves the wires of neighbouring nets and ignores FIXED wires and dont_touch, but it never moves
        # special wiring. Each held net's shapes become special boxes of the same size, so the changed nets are
        # routed around them.
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set iterator [odb::dbWirePathItr]
        set wide_wire [expr {round(0.39 * $dbu)}]
        set wide_bloat [expr {round(0.03 * $dbu)}]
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
                            # Widen a wide wire by the step of the spacing table
                            # The router holds a special box to the narrow spacing, while the kit's table asks
                            # 0.24 um beside a wire of 0.39 um or more, such as a clock net's double width.
                            set bloat [expr {min([$shape getDX], [$shape getDY]) >= $wide_wire ? $wide_bloat : 0}]
                            odb::dbSBox_create $special [$shape getTechLayer] [expr {[$shape xMin] - $bloat}] \
                                [expr {[$shape yMin] - $bloat}] [expr {[$shape xMax] + $bloat}] \
                                [expr {[$shape yMax] + $bloat}] NONE
                        }
                        incr boxes
                    }
                }
                odb::dbWire_destroy $wire
            }
            $net setSpecial
            incr held
        }

        # Hold the patches too
        # The wire path iterator leaves out the RECT patches that the router adds for minimum area, so they are
        # read from the DEF. Without them the router sees no metal there and routes too close.
        lassign [def_nets $eco_dir/edited.def] def_head def_names def_entries def_tail
        set tech [[ord::get_db] getTech]
        set patches 0
        foreach name $def_names {
            if {[dict exists $names $name]} continue
            foreach line [dict get $def_entries $name] {
                if {![string match "* RECT *" $line]} continue
                if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                        $line match layer x y x1 y1 x2 y2]} {
                    error "eco: unread patch of $name in the DEF: $line"
                }
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "eco: held net $name of the DEF is missing" }
                set swires [$net getSWires]
                set special [expr {[llength $swires] ? [lindex $swires 0] : [odb::dbSWire_create $net ROUTED]}]
                odb::dbSBox_create $special [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr patches
            }
        }
        puts "eco: held $held nets as $boxes special shapes and $patches patches, routing [dict size $names]"

        # Route the changed nets alone
        set_routing_layers -signal $eco_layers -clock $eco_layers
        foreach {layer adjustment} $route_adjustments {
            if {$layer in {Metal2 Metal3 Metal4}} { set_global_routing_layer_adjustment $layer $adjustment }
        }
        global_route -allow_congestion -verbose
        detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -verbose 1
        set channel [open $eco_dir/route_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "eco: the route left $violations violations"
        set antenna_nets [check_antennas -report_file $eco_dir/route_antenna.txt]
        puts "eco: $antenna_nets changed nets break the antenna rule"
        # List each violating pin, for a spare diode beside it
        set channel [open $eco_dir/route_antenna_nets.txt w]
        foreach name [dict keys $names] {
            if {[catch {check_antennas -net $name} count]} { error "eco: the antenna check of $name failed: $count" }
            if {$count == 0} continue
            check_antennas -verbose -net $name -report_file $eco_dir/route_antenna_net.txt
            set details [open $eco_dir/route_antenna_net.txt]
            set pin ""
            set found 0
            while {[gets $details line] >= 0} {
                if {[regexp {^\s*Pin:\s+(\S+)} $line match current]} { set pin $current }
                if {[string match *VIOLATED* $line] && $pin ne ""} {
                    puts $channel "$name $pin"
                    set pin ""
                    incr found
                }
            }
            close $details
            if {!$found} { error "eco: no violating pin read for $name" }
        }
        close $channel
        write_def $eco_dir/routed.def

        # List the places of the violations, so that the next edit can leave the spare cells there alone
        # A held wire over a spare cell's pin can leave the router no access to it.
        set channel [open $eco_dir/route_drc.rpt]
        set places {}
        foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $channel]] {
            lappend places [format "%.0f %.0f" [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
        }
        close $channel
        set channel [open $eco_dir/route_blocked.txt w]
        puts -nonewline $channel [join $places "\n"]
        close $channel
        if {$violations} { error "eco: the route left $violations violations, see $eco_dir/route_drc.rpt" }
    }

    splice {
        # Put the new wiring of the changed nets into the edited DEF
        lassign [def_nets $eco_dir/edited.def] head names entries tail
        # The routed DEF lists every net under NETS, the held ones with their wiring under SPECIALNETS, so only
        # the changed nets' entries are taken from it.
        lassign [def_nets $eco_dir/routed.def] routed_head routed_names routed_entries routed_tail
        set changed [changed_nets]
        foreach name [dict keys $changed] {
            if {![dict exists $routed_entries $name] || ![dict exists $entries $name]} {
                error "eco: changed net $name is missing from a DEF"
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
        set channel [open $eco_dir/6_final.def w]
        puts -nonewline $channel [join $lines "\n"]
        close $channel
        puts "eco: spliced $replaced routed nets into $eco_dir/6_final.def"

        # Write the ECO's database from the spliced DEF
        read_views
        read_def $eco_dir/6_final.def

        # Carry over what the DEF does not hold from the start database
        # A database read from DEF marks no master as sequential, which the project's scripts read, and keeps no
        # dont_touch, which the spare gates carry.
        set start [odb::dbDatabase_create]
        odb::read_db $start $eco_dir/start.odb
        set block [ord::get_db_block]
        set sequential 0
        foreach library [$start getLibs] {
            foreach master [$library getMasters] {
                if {![$master isSequential]} continue
                set copy [[ord::get_db] findMaster [$master getName]]
                if {$copy eq "NULL"} { error "eco: master [$master getName] is missing after the DEF" }
                $copy setSequential 1
                incr sequential
            }
        }
        set kept 0
        foreach inst [[[$start getChip] getBlock] getInsts] {
            if {![$inst isDoNotTouch]} continue
            set copy [$block findInst [$inst getName]]
            if {$copy eq "NULL"} { error "eco: instance [$inst getName] is missing after the DEF" }
            $copy setDoNotTouch 1
            incr kept
        }
        puts "eco: $sequential sequential masters and $kept dont_touch cells carried over from the start database"
        write_db $eco_dir/6_final.odb
        puts "eco: wrote $eco_dir/6_final.odb"
    }

    report {
        # Measure the changed nets
        read_db $eco_dir/6_final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set iterator [odb::dbWirePathItr]
        set report [open $eco_dir/changed_nets.tsv w]
        puts $report [join {net pins length_um layers vias} "\t"]
        set longest ""
        foreach name [dict keys [changed_nets]] {
            set net [$block findNet $name]
            set pins [llength [$net getITerms]]
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                if {$pins > 1} { error "eco: changed net $name has $pins pins and no wire" }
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
            puts [format "eco: %s, %d pins, %.1f um (%s), %d vias" $name $pins $total [join $layers ", "] $vias]
            if {$longest eq "" || $total > [lindex $longest 1]} { set longest [list $name $total] }
        }
        close $report

        # Report the antenna ratios of the longest changed net
        lassign $longest name total
        puts [format "eco: the longest changed net is %s at %.1f um" $name $total]
        check_antennas -verbose -net $name -report_file $eco_dir/antenna_longest.txt
        set violations [check_antennas -report_file $eco_dir/antenna.txt]
        puts "eco: $violations antenna violations in the ECO's database"
    }

    default {
        error "eco: unknown step $step"
    }
}
