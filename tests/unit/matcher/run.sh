#!/usr/bin/env bash
# Matcher unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_matcher"
sources=("$root/tests/unit/top_smoke/sg13g2_slgcp_1.v" "$root/rtl/clock_gate.sv"
         "$root/rtl/cost_array.sv" "$root/rtl/greedy_matcher.sv" "$root/tests/unit/matcher/matcher_tb.sv")
variants=(12 10 16)
declare -A rows=([12]=100000 [10]=20000 [16]=10000)
declare -A unroll=([12]=64 [10]=64 [16]=8)
declare -A status
passed=0
failed=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$build"

# Build each variant once
# The unrolled cell loops give large C++ files, so the output is split finely
# for the four compile jobs and optimized lightly, which costs less time than
# it saves in the runs. PEAKS=16 keeps its loops over the peaks rolled,
# because unrolled it compiles for longer than it runs.
for peaks in "${variants[@]}"; do
  echo "run: building PEAKS=$peaks"
  rm -rf "$build/peaks$peaks"
  verilator --binary --timing -j 4 -Wall --top-module matcher_tb \
    -GPEAKS="$peaks" -Mdir "$build/peaks$peaks" -o matcher_tb "${sources[@]}" \
    --output-split 3000 --output-split-cfuncs 3000 --unroll-count "${unroll[$peaks]}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    > "$build/build_$peaks.log" 2>&1
  status[$peaks]=$?
done

# Run the variants side by side
runners=()
for peaks in "${variants[@]}"; do
  if [ "${status[$peaks]}" -eq 0 ]; then
    echo "run: running PEAKS=$peaks with ${rows[$peaks]} random rows"
    timeout 120 "$build/peaks$peaks/matcher_tb" +rows="${rows[$peaks]}" > "$build/run_$peaks.log" 2>&1 &
    runners+=($!)
  fi
done
for runner in "${runners[@]}"; do
  wait "$runner"
done

# Count each variant
for peaks in "${variants[@]}"; do
  log="$build/run_$peaks.log"
  if [ "${status[$peaks]}" -ne 0 ]; then
    echo "FAIL: PEAKS=$peaks did not build, see $build/build_$peaks.log"
    failed=$((failed + 1))
  elif grep -q "^PASS PEAKS=$peaks " "$log" && ! grep -q "ERROR" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL: PEAKS=$peaks, see $log"
    grep -m 5 "ERROR\|Fatal" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
