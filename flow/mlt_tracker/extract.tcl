# Tracker parasitic extraction
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
set_thread_count $threads

# Extract one database's routed wires
# The extractor reorders the wires that it reads, and the detailed router then rejects some of them as
# non-orthogonal (DRT-1010), so extraction runs in a process of its own and leaves the database unchanged.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# Scale to a corner, where one is asked for
if {[info exists ::env(EXTRACT_CORNER)]} {
    adjust_rc {*}$rc_scale($::env(EXTRACT_CORNER))
    puts "extract: scaled to the $::env(EXTRACT_CORNER) corner"
}
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
