#!/usr/bin/env bash
# Geometry pipeline timing check
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_geometry/timing"
liberty="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
margin="${MARGIN:-0.8}"
# The unit measured 6,048 cells after its rework; the limit keeps it from growing back.
cell_limit="${CELL_LIMIT:-6200}"

# Check the tools and the library
for tool in yosys sta; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$liberty" ] || { echo "FAIL: $liberty not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# Synthesize against the slow corner
# Map as the block flow does, and let ABC buffer the operand enables, because nothing is placed here to repair them.
echo "timing: synthesizing geometry_pipe"
cat > "$build/synth.ys" <<YOSYS
read_liberty -lib $liberty
read_slang $root/rtl/clock_gate.sv $root/rtl/reciprocal.sv $root/rtl/geometry_pipe.sv --top geometry_pipe
hierarchy -check -top geometry_pipe
synth -top geometry_pipe -flatten -noabc
opt -purge
splitnets
rename -wire t:*DFF*
opt_clean
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt
setundef -zero
abc -D 7350 -liberty $liberty -script "+strash;dch;map -B 0.9;topo;buffer -N 16 -p;upsize -c;dnsize -c;stime -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
tee -o $build/cells.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $build/geometry_pipe.v
YOSYS
timeout 1800 yosys -q -l "$build/synth.log" -s "$build/synth.ys" >/dev/null
cells=$(awk '/cells$/ && $1 ~ /^[0-9]+$/ {print $1; exit}' "$build/cells.txt")
[ -n "$cells" ] || { echo "FAIL: synthesis gave no cell count"; exit 1; }
echo "timing: $cells cells"

# Time the register paths with the aging derate
echo "timing: running sta"
cat > "$build/timing.tcl" <<TCL
read_liberty $liberty
read_verilog $build/geometry_pipe.v
link_design geometry_pipe
create_clock -name clk_core -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_timing_derate -late 1.113 -cell_delay
set_load 0.01 [all_outputs]
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 3
puts "SLACK [sta::format_time [sta::worst_slack_cmd max] 3]"
TCL
timeout 1800 sta -no_splash -exit "$build/timing.tcl" > "$build/timing.log" 2>&1 || { echo "FAIL: sta failed, see $build/timing.log"; exit 1; }
grep -E "^Startpoint|^Endpoint|slack \(" "$build/timing.log" | sed 's/^/timing: /'

# Judge the slack against the margin that placement needs, and the size against its budget
slack=$(awk '/^SLACK/ {print $2}' "$build/timing.log")
[ -n "$slack" ] || { echo "FAIL: no slack in $build/timing.log"; exit 1; }
status=0
if awk -v s="$slack" -v m="$margin" 'BEGIN {exit !(s >= m)}'; then
  echo "timing: PASS slack $slack ns, at least $margin ns"
else
  echo "timing: FAIL slack $slack ns, below $margin ns"
  status=1
fi
if [ "$cells" -le "$cell_limit" ]; then
  echo "timing: PASS $cells cells, at most $cell_limit"
else
  echo "timing: FAIL $cells cells, above $cell_limit"
  status=1
fi
exit $status
