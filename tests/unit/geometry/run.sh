#!/usr/bin/env bash
# Geometry unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/geometry"
build="$root/build/unit_geometry"
count="${COUNT:-24000}"
threads="${THREADS:-4}"
[ "$threads" -le 4 ] || threads=4

# Check the tools
for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$build"
cd "$root"

# Model the clock-gate cell, because Verilator cannot read the kit's primitives
cat > "$build/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
gating=("$build/sg13g2_slgcp_1.v" rtl/clock_gate.sv)

# Lint the RTL
echo "run: linting reciprocal and geometry_pipe"
verilator --lint-only -Wall --top-module geometry_pipe "${gating[@]}" rtl/reciprocal.sv rtl/geometry_pipe.sv

# Write the vectors
echo "run: writing $count operations per op code"
rm -f "$build/operations.hex"
python3 "$here/vectors.py" --count "$count" --out "$build/operations.hex"
operations=$(wc -l < "$build/operations.hex")

# Build a bench
build_bench() {
  local top=$1
  shift
  echo "run: building $top"
  rm -rf "${build:?}/$top"
  verilator --binary --timing -j "$threads" -Wno-fatal --Mdir "$build/$top" --top-module "$top" \
    -o "$top" "$@" > "$build/$top.build.log" 2>&1 || { echo "FAIL: $top did not build, see $build/$top.build.log"; exit 1; }
}

# Run a bench and take its counts from its last summary line
run_bench() {
  local top=$1
  local label=$2
  shift 2
  echo "run: running $top"
  timeout 60 "$build/$top/$top" "$@" | tee "$build/$top.log" || true
  local summary
  summary=$(grep -E "^$label: [0-9]+ passed, [0-9]+ failed$" "$build/$top.log" | tail -1 || true)
  if [ -z "$summary" ]; then
    echo "FAIL: $top gave no summary"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | awk '{print $2}')))
  failed=$((failed + $(echo "$summary" | awk '{print $4}')))
}

passed=0
failed=0

build_bench reciprocal_tb "${gating[@]}" rtl/reciprocal.sv "$here/reciprocal_tb.sv"
run_bench reciprocal_tb reciprocal

build_bench geometry_tb "${gating[@]}" rtl/reciprocal.sv rtl/geometry_pipe.sv "$here/geometry_tb.sv"
run_bench geometry_tb geometry "+vectors=$build/operations.hex" "+count=$operations"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
