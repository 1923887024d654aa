#!/bin/sh
# Tracker smoke run
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/top_smoke"
build="$root/build/rtl_top/top_smoke"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$build"
cd "$root"

# Lint the RTL with the bench's cell model, failing on any finding outside the kit's models
echo "top_smoke: lint"
verilator --lint-only -Wall --top-module mlt_tracker \
  "$here/lint.vlt" "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -Wno-fatal +define+FUNCTIONAL $files > "$build/lint.log" 2>&1 || true
if grep -E "^%(Warning|Error)" "$build/lint.log" | grep -v "/sg13g2_sram/"; then
  echo "top_smoke: lint FAIL"
  exit 1
fi

# Build the bench
echo "top_smoke: build"
verilator --binary --timing -j 4 --top-module top_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --Mdir "$build/obj" -o top_smoke \
  "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  $files "$here/top_smoke_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run it
echo "top_smoke: run"
"$build/obj/top_smoke" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"
