#!/usr/bin/env bash
# Reset four-state check
# Icarus simulates the RTL as Yosys writes it back after read_slang and proc alone, so flops keep their
# resets and no optimization removes an unknown. The kit's SRAM behavioural models and its
# sg13g2_slgcp_1 cell model stand in for the macros and clock gates.
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD:-$root/build/bench/xcheck}
rtl_folder=${1:-rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Check the tools and models
for tool in yosys iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "xcheck: FAIL, $tool is not installed"; exit 1; }
done
models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "xcheck: FAIL, missing $model"; exit 1; }
done

# Take the RTL files in design.json order, from another folder if one is given
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || { echo "xcheck: FAIL, design.json lists no RTL"; exit 1; }
rtl=("${rtl[@]/#rtl\//$rtl_folder/}")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "xcheck: FAIL, missing $file"; exit 1; }
done
rm -f "$build"/mlt_tracker_rtl.v "$build"/xcheck.vvp "$build"/sim.log "$build"/convert.log "$build"/compile.log
mkdir -p "$build"

# Declare the macros and the clock-gate cell as black boxes for read_slang
# Yosys cannot parse the kit's SRAM models, so the port lists are repeated here from them.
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

# Convert the RTL to plain Verilog
# Icarus 13 cannot read indexed selects into packed multi-dimensional arrays, which the conversion flattens.
# proc ends with opt_expr -keepdc, which keeps every unknown. simplemap turns the $bwmux cells, which
# write_verilog cannot print, into single-bit multiplexers with the same unknown behaviour.
echo "xcheck: converting ${#rtl[@]} RTL files from $rtl_folder with Yosys"
if ! timeout 120 yosys -q -l "$build/convert.log" -p "
        read_slang --top mlt_tracker $build/boxes.sv ${rtl[*]}
        hierarchy -check -top mlt_tracker
        proc
        simplemap t:\$bwmux
        write_verilog -noattr $build/mlt_tracker_rtl.v" > /dev/null 2>&1; then
    tail -20 "$build/convert.log"
    echo "xcheck: FAIL, the Yosys conversion failed"
    exit 1
fi
[ -s "$build/mlt_tracker_rtl.v" ] || { echo "xcheck: FAIL, the conversion wrote nothing"; exit 1; }
echo "xcheck: converted to $build/mlt_tracker_rtl.v"

# Compile
echo "xcheck: compiling with Icarus"
if ! timeout 120 iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s mlt_tracker_xcheck \
        "${models[@]}" "$build/mlt_tracker_rtl.v" scripts/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$build/compile.log" | tail -20
    echo "xcheck: FAIL, the converted RTL does not compile in Icarus"
    exit 1
fi

# Simulate
echo "xcheck: simulating"
timeout 120 vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1 || true
grep "^xcheck:" "$build/sim.log" || true
if [ "$(grep -c '^XCHECK PASS$' "$build/sim.log")" -ne 1 ] || grep -q "XCHECK FAIL" "$build/sim.log"; then
    grep "XCHECK FAIL" "$build/sim.log" || tail -5 "$build/sim.log"
    echo "xcheck: FAIL"
    exit 1
fi
echo "xcheck: PASS"
