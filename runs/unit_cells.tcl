# Synthesized cells by unit
yosys -import
source flow/mlt_tracker/setup.tcl
source flow/lib/views.tcl
file mkdir $build_dir/reports

# Read cell and macro views
set cell_liberty [liberty_file stdcell slow]
read_liberty -lib $cell_liberty
foreach master $macro_masters {
    read_liberty -lib [liberty_file $master slow]
}

# Read the RTL
puts "unit cells: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate with the hierarchy kept
# The steps are those of the flow's synthesis without its flattening, so only optimization across unit
# boundaries separates the sum of the units from the flat count.
synth -top $top -noabc
opt -purge

# Keep register names
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Map flops
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_liberty {*}$dont_use
opt
setundef -zero

# Map the whole design at once when asked
# This takes out the mapping's share of the difference, but every mapped gate then counts at the top level.
if {[info exists ::env(MAP_FLAT)] && $::env(MAP_FLAT)} {
    puts "unit cells: flattening before the logic mapping"
    flatten -noscopeinfo
    opt_clean
}

# Map logic for delay
abc -D $clock_period_ps -liberty $cell_liberty {*}$dont_use -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report by module
check -assert -mapped
tee -o $build_dir/reports/unit_stat.txt stat -liberty $cell_liberty -hierarchy
puts "unit cells: wrote $build_dir/reports/unit_stat.txt"

# Name every cell by its instance path
# Flattening names each cell after its instance path, and -norename keeps those names in the netlist.
flatten -noscopeinfo
set netlist $build_dir/unit_cells.v
write_verilog -noattr -noexpr -nohex -nodec -norename $netlist

# Count cells under each top-level instance
# Clock gates and synchronizers inside a unit are counted with that unit.
set units {
    {Stream parser}     {u_peak_parser u_peak_regfile}
    {Configuration}     {u_config_regs}
    {Pose port}         {u_pose_port u_pose_sync}
    {Geometry pipeline} {u_geometry_pipe}
    {Sequencer}         {u_track_sequencer}
    {Gate interpolator} {u_gate_interp}
    {Cost array}        {u_cost_array}
    {Greedy matcher}    {u_greedy_matcher}
    {Label output}      {u_label_output}
    {Wrappers}          {u_point_sram_* u_gate_sram_* u_reset_*}
}
set flop_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
foreach {unit instances} $units {
    set cells($unit) 0
    set flops($unit) 0
    set gates($unit) 0
    set ties($unit) 0
}
# Cells named as spare cells get a row of their own rather than the top level's. The flow adds the spare modules
# after synthesis, so the row is empty in this count.
foreach owner {top spare} {
    set cells($owner) 0
    set flops($owner) 0
    set gates($owner) 0
    set ties($owner) 0
}

set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(sg13g2_\S+)\s+(\S+)\s+\($} $line -> master name]} { continue }
    set owner top
    if {[regexp {^\\?spare_} $name]} {
        set owner spare
    } elseif {[regexp {^\\(?:\$flatten\\)?(u_[^.]+)\.} $name -> instance]} {
        set owner {}
        foreach {unit instances} $units {
            foreach pattern $instances {
                if {[string match $pattern $instance]} { set owner $unit }
            }
        }
        if {$owner eq {}} { error "unit cells: instance $instance belongs to no unit" }
    }
    incr cells($owner)
    if {$master in $flop_masters} { incr flops($owner) }
    if {$master eq "sg13g2_slgcp_1"} { incr gates($owner) }
    if {[string match sg13g2_tie* $master]} { incr ties($owner) }
}
close $channel

# Write the table
set report [open $build_dir/reports/unit_cells.txt w]
set row [format "%-20s %7s %7s %5s %5s" unit cells flops gates ties]
puts $report $row
puts "unit cells: $row"
foreach name {total flops gates ties} { set sum($name) 0 }
foreach unit [concat [dict keys $units] top spare] {
    set row [format "%-20s %7d %7d %5d %5d" $unit $cells($unit) $flops($unit) $gates($unit) $ties($unit)]
    puts $report $row
    puts "unit cells: $row"
    incr sum(total) $cells($unit)
    incr sum(flops) $flops($unit)
    incr sum(gates) $gates($unit)
    incr sum(ties) $ties($unit)
}
set row [format "%-20s %7d %7d %5d %5d" total $sum(total) $sum(flops) $sum(gates) $sum(ties)]
puts $report $row
puts "unit cells: $row"
close $report
puts "unit cells: wrote $build_dir/reports/unit_cells.txt"
