#!/usr/bin/env bash
# Matcher timing check
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_matcher/timing"
liberty="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
peaks="${PEAKS:-12}"

# Check the tools and the library
for tool in yosys sta; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$liberty" ] || { echo "FAIL: $liberty not found"; exit 1; }
mkdir -p "$build"

# Write the wrapper that joins the two stages
cat > "$build/matcher_timing_top.sv" <<VERILOG
// Cost array and matcher timing wrapper
module matcher_timing_top #(
  parameter int PEAKS = $peaks
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [PEAKS-1:0]       peak_valid,
  input  logic [PEAKS-1:0][15:0] peak_column,
  input  logic [7:0]             line_enable,
  input  logic [7:0][15:0]       win_centre,
  input  logic [7:0][12:0]       win_half,
  output logic                   busy,
  output logic                   done,
  output logic [7:0]             line_matched,
  output logic [7:0][3:0]        line_peak,
  output logic [7:0][12:0]       line_cost
);
  logic                        cost_valid;
  logic [PEAKS-1:0][7:0]       bid;
  logic [PEAKS-1:0][7:0][12:0] cost;
  logic                        scan_en;

  assign scan_en = 1'b0;

  cost_array #(.PEAKS(PEAKS)) costs (.*);

  greedy_matcher #(.PEAKS(PEAKS)) matcher (
    .clk, .rst_n, .scan_en, .start(cost_valid), .bid, .cost,
    .busy, .done, .line_matched, .line_peak, .line_cost
  );
endmodule
VERILOG

# Give abc the driver and load that the flow uses
cat > "$build/abc.constr" <<CONSTR
set_driving_cell sg13g2_buf_4
set_load 6.0
CONSTR

# Synthesize against the slow corner
# The abc delay target is the period divided by the aging derate, because
# abc knows no derate.
echo "timing: synthesizing cost_array and greedy_matcher at PEAKS=$peaks"
cat > "$build/synth.ys" <<YOSYS
read_liberty -lib $liberty
read_slang $root/rtl/clock_gate.sv $root/rtl/cost_array.sv $root/rtl/greedy_matcher.sv $build/matcher_timing_top.sv --top matcher_timing_top
hierarchy -top matcher_timing_top
synth -flatten -top matcher_timing_top
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
abc -D 6600 -constr $build/abc.constr -liberty $liberty
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $liberty
write_verilog -noattr $build/matcher_timing_top.v
YOSYS
timeout 1800 yosys -q -l "$build/synth.log" -s "$build/synth.ys" >/dev/null
grep -q "Chip area" "$build/synth.log" || { echo "FAIL: synthesis gave no statistics"; exit 1; }

# Count the cost array alone with the same mapping
echo "timing: counting cost_array alone"
cat > "$build/count.ys" <<YOSYS
read_liberty -lib $liberty
read_slang $root/rtl/clock_gate.sv $root/rtl/cost_array.sv --top cost_array -G PEAKS=$peaks
synth -flatten -top cost_array
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
abc -D 6600 -constr $build/abc.constr -liberty $liberty
opt_clean -purge
stat -liberty $liberty
YOSYS
timeout 1800 yosys -q -l "$build/count.log" -s "$build/count.ys" >/dev/null
cost_cells=$(awk '/ cells$/ {count = $1} END {print count}' "$build/count.log")
[ -n "$cost_cells" ] || { echo "FAIL: no cell count for cost_array"; exit 1; }

# Time the register paths with the aging derate
echo "timing: running sta"
cat > "$build/timing.tcl" <<TCL
read_liberty $liberty
read_verilog $build/matcher_timing_top.v
link_design matcher_timing_top
create_clock -name clk_core -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_timing_derate -late 1.113 -cell_delay
set_load 0.01 [all_outputs]

# Sort the registers into groups by the name of the register
set groups {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_df*" *] {
  set name [get_full_name \$cell]
  regsub {_reg\$} \$name {} name
  regsub -all {\[[0-9]+\]} \$name {} name
  if {[string match "costs.*" \$name] || \$name eq "bid" || \$name eq "cost"} {
    set stage cost
  } else {
    set stage matcher
  }
  dict lappend groups "\$stage \$name" \$cell
}
puts "registers: [llength [get_cells -filter "ref_name =~ sg13g2_df*" *]] in [dict size \$groups] groups"

# Report the worst path into each group with its depth in cells
# A group loaded only from the wrapper's ports has no register path here.
foreach key [lsort [dict keys \$groups]] {
  set path [find_timing_paths -path_delay max -from [all_registers] -to [dict get \$groups \$key]]
  if {[llength \$path] == 0} {
    puts "PORTS \$key"
    continue
  }
  set depth [expr {([llength [get_property \$path points]] - 2) / 2}]
  puts "SLACK \$key [format %.3f [get_property \$path slack]] \$depth"
}
foreach stage {cost matcher} {
  set endpoints {}
  dict for {key cells} \$groups {
    if {[lindex \$key 0] eq \$stage} {
      lappend endpoints {*}\$cells
    }
  }
  report_checks -path_delay max -from [all_registers] -to \$endpoints -format full -fields {fanout slew} -digits 3
}
TCL
timeout 1800 sta -no_splash -exit "$build/timing.tcl" > "$build/timing.log" 2>&1 || { echo "FAIL: sta failed, see $build/timing.log"; exit 1; }
grep "^registers" "$build/timing.log"

# Hold each stage to the margin that placement needs, and both to their size
cost_margin="${COST_MARGIN:-0.8}"
matcher_margin="${MATCHER_MARGIN:-2.3}"
cost_limit="${COST_CELL_LIMIT:-12500}"
matcher_limit="${MATCHER_CELL_LIMIT:-8500}"
cells=$(awk '/ cells$/ {count = $1} END {print count}' "$build/synth.log")
matcher_cells=$((cells - cost_cells))
echo "timing: $cells cells in both stages, $cost_cells in cost_array alone, $matcher_cells in the matcher, log in $build/timing.log"
echo "timing: worst path into each register group (slack in ns, depth in cells)"
grep "^SLACK" "$build/timing.log" | awk '{printf "  %-8s %-30s %7s %4s\n", $2, $3, $4, $5}'
grep "^PORTS" "$build/timing.log" | awk '{printf "  %-8s %-30s fed from ports only\n", $2, $3}'
status=0
if [ "$cost_cells" -gt "$cost_limit" ]; then
  echo "FAIL: cost_array has $cost_cells cells, over the $cost_limit limit"
  status=1
fi
if [ "$matcher_cells" -gt "$matcher_limit" ]; then
  echo "FAIL: the matcher has $matcher_cells cells, over the $matcher_limit limit"
  status=1
fi
grep -q "^SLACK matcher" "$build/timing.log" && grep -q "^SLACK cost" "$build/timing.log" || { echo "FAIL: sta reported no slack"; exit 1; }
awk -v cost="$cost_margin" -v matcher="$matcher_margin" '
  /^SLACK/ {
    margin = ($2 == "matcher") ? matcher : cost
    if ($4 + 0 < margin) {
      printf "FAIL: %s %s slack %s ns is under the %s ns margin\n", $2, $3, $4, margin
      short = 1
    }
  }
  END { exit short }
' "$build/timing.log" || status=1
[ "$status" -eq 0 ] || exit 1
echo "timing: PASS, the cost stage keeps $cost_margin ns, the matcher $matcher_margin ns, and both are within their cell limits"
