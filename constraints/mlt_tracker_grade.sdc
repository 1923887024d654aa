# Tracker grade derates and limits

# Read the generated grade
set grade_dir [expr {[info exists ::env(GRADE_BUILD)] ? $::env(GRADE_BUILD) : "build/grade"}]
set grade_file $grade_dir/mlt_tracker_grade.tcl
if {![file exists $grade_file]} {
    error "$grade_file is missing: run make grade first"
}
source $grade_file

# Pick the corner's derates
if {![info exists ::env(SIGNOFF_ROLE)]} {
    error "SIGNOFF_ROLE is not set, so the corner's derates are unknown"
}
set grade_role $::env(SIGNOFF_ROLE)
if {![dict exists $grade_derate $grade_role]} {
    error "no grade for the corner role $grade_role"
}
set derate [dict get $grade_derate $grade_role]

# Derate cells and nets
set_timing_derate -late -data -cell_delay [dict get $derate data_cell_late]
set_timing_derate -early -data -cell_delay [dict get $derate data_cell_early]
set_timing_derate -late -clock -cell_delay [dict get $derate clock_cell_late]
set_timing_derate -early -clock -cell_delay [dict get $derate clock_cell_early]
set_timing_derate -late -net_delay [dict get $derate net_late]
set_timing_derate -early -net_delay [dict get $derate net_early]

# Limit transition and fanout
set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]
set_max_fanout $grade_fanout [current_design]
