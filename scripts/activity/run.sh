#!/usr/bin/env bash
# Register and clock gate activity in the workload window
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD:-$root/build/activity}
threads=4
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
script=scripts/activity/activity.py

# Read the options
bounds=""
held=""
write_bounds=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "activity: FAIL, $1 needs a value"; exit 1; }
    case $1 in
        --check) bounds=$2 ;;
        --hold-enable) held=$2 ;;
        --write-bounds) write_bounds=$2 ;;
        *) echo "activity: FAIL, unknown option $1"; exit 1 ;;
    esac
    shift 2
done
if [ -n "$bounds" ]; then
    [ -f "$bounds" ] || { echo "activity: FAIL, no bounds table $bounds"; exit 1; }
    bounds=$(realpath "$bounds")
fi
if [ -n "$held" ] && { [ -z "$bounds" ] || [ -n "$write_bounds" ]; }; then
    echo "activity: FAIL, --hold-enable needs --check and takes no --write-bounds"
    exit 1
fi
if [ -n "$write_bounds" ]; then
    write_bounds=$(realpath -m "$write_bounds")
fi

# Check the tools and models
for tool in verilator yosys python3; do
    command -v "$tool" >/dev/null || { echo "activity: FAIL, $tool is not installed"; exit 1; }
done
models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "activity: FAIL, missing $model"; exit 1; }
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "activity: FAIL, design.json lists no RTL"; exit 1; }
start=$(date +%s)

# Keep a run with a held enable apart from the plain one
if [ -n "$held" ]; then
    build=$build/held
fi
mkdir -p "$build"
(cd "$build" && rm -rf obj rtl boxes.sv sg13g2_slgcp_1.v original.json original.log netlist.json netlist.log \
    build.log workload.log workload.vcd registers.tsv gates.tsv units.tsv)

# Declare the macros and the clock-gate cell as black boxes for read_slang
cat > "$build/boxes.sv" <<'BOXES'
(* blackbox *)
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN, input A_DLY,
  output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
BOXES

# List the registers and clock gates with Yosys
list_registers() {
    local json=$1
    shift
    timeout 120 yosys -q -l "${json%.json}.log" -p "
        read_slang --top mlt_tracker --keep-hierarchy $build/boxes.sv $*
        hierarchy -check -top mlt_tracker
        proc
        opt_clean
        memory_collect
        write_json $json" > /dev/null 2>&1 || { tail -20 "${json%.json}.log"; echo "activity: FAIL, Yosys failed on $*"; exit 1; }
}

# Hold one gate's enable at 1 in a copy of the RTL
if [ -n "$held" ]; then
    echo "activity: holding the enable of $held in a copy of the RTL"
    list_registers "$build/original.json" "${rtl[@]}"
    mkdir -p "$build/rtl"
    cp "${rtl[@]}" "$build/rtl/"
    python3 "$script" --netlist "$build/original.json" --hold-enable "$held" --target "$build/rtl"
    rtl=("${rtl[@]/#rtl\//$build/rtl/}")
fi
echo "activity: listing registers with Yosys"
list_registers "$build/netlist.json" "${rtl[@]}"

# Model the clock-gate cell, because Verilator cannot read the kit's primitives
cat > "$build/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
models+=("$build/sg13g2_slgcp_1.v")

# Build the bench with tracing
echo "activity: building the traced bench in $build"
step=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module mlt_tracker_tb -j "$threads" \
    --trace-vcd --trace-max-array 65536 --trace-max-width 65536 \
    --Mdir "$build/obj" -o mlt_tracker_tb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" scripts/activity/trace_dump.sv > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "activity: FAIL, the build failed"; exit 1; }
echo "activity: built in $(( $(date +%s) - step )) s"

# Run the workload
step=$(date +%s)
timeout 300 "$build/obj/mlt_tracker_tb" +verilator+seed+1 +verilator+rand+reset+0 \
    +test=workload +seed=1 +period_ns=7.35 "+trace=$build/workload.vcd" > "$build/workload.log" 2>&1 || true
last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;/^FIGURE /d;/^$/d;p' "$build/workload.log" | tail -n 1)
bench_passed=1
if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$build/workload.log"; then
    bench_passed=0
    echo "activity: the workload run did not pass: $last"
fi
[ -s "$build/workload.vcd" ] || { echo "activity: FAIL, the run wrote no trace"; exit 1; }
echo "activity: workload ran in $(( $(date +%s) - step )) s, trace of $(du -m "$build/workload.vcd" | cut -f1) MB"

# Count the loads in the window
step=$(date +%s)
status=0
python3 "$script" --netlist "$build/netlist.json" --trace "$build/workload.vcd" --log "$build/workload.log" \
    --out "$build" ${bounds:+--check "$bounds"} ${write_bounds:+--write-bounds "$write_bounds"} || status=1
echo "activity: trace read in $(( $(date +%s) - step )) s, $(( $(date +%s) - start )) s in all"
if [ $bench_passed -eq 0 ]; then
    echo "activity: FAIL, the workload run failed, so its activity is not the design's"
    exit 1
fi
exit $status
