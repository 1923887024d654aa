# Pin placement

# Read the pin-order file into a dictionary of groups, expanding bus ranges
proc read_pin_order {path} {
    set groups [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set pins {}
        foreach word [lrange $line 1 end] {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
            } else {
                lappend pins $word
            }
        }
        dict lappend groups [lindex $line 0] {*}$pins
    }
    close $channel
    return $groups
}

# Place a row of pins evenly between two x positions on a horizontal die edge
proc place_pin_row {pins layer x_from x_to y} {
    set count [llength $pins]
    set pitch 0.48
    set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        if {[get_ports $pin] eq ""} { error "pin-order file names $pin, which the netlist lacks" }
        set x [expr {round(($x_from + $index * $step) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
        incr index
    }
}
