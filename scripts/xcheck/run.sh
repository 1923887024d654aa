#!/usr/bin/env bash
# Reset four-state check
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD:-$root/build/bench/xcheck}
rtl_folder=${1:-rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Check the tools and models
command -v iverilog >/dev/null || { echo "xcheck: iverilog is not installed"; exit 1; }
command -v vvp >/dev/null || { echo "xcheck: vvp is not installed"; exit 1; }
models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "xcheck: missing $model"; exit 1; }
done

# Take the RTL files in design.json order, from another folder if one is given
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl\//$rtl_folder/}")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "xcheck: missing $file"; exit 1; }
done

# Compile
mkdir -p "$build"
echo "xcheck: compiling ${#rtl[@]} RTL files from $rtl_folder with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s mlt_tracker_xcheck \
        "${models[@]}" "${rtl[@]}" scripts/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "xcheck: FAIL, the RTL does not compile in Icarus"
    exit 1
fi

# Simulate
echo "xcheck: simulating"
timeout 300 vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1 || true
grep "^xcheck:" "$build/sim.log" || true
if [ "$(grep -c '^XCHECK PASS$' "$build/sim.log")" -ne 1 ] || grep -q "XCHECK FAIL" "$build/sim.log"; then
    grep "XCHECK FAIL" "$build/sim.log" || tail -5 "$build/sim.log"
    echo "xcheck: FAIL"
    exit 1
fi
echo "xcheck: PASS"
