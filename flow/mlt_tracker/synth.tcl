# Tracker synthesis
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
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -noabc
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

# Map logic for delay
# The default ABC script gives slow logic on this kit, so map with choices and size gates for delay.
# ABC adds no buffers here; any that remain are removed at the floorplan.
abc -D $clock_period_ps -liberty $cell_liberty {*}$dont_use -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
