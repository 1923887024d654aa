#!/usr/bin/env bash
# Matcher unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_matcher"
sources=("$root/rtl/cost_array.sv" "$root/rtl/greedy_matcher.sv" "$root/tests/unit/matcher/matcher_tb.sv")
passed=0
failed=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$build"

# Build one bench variant
# Only the per-cycle code is optimized, because the rest is run once and
# compiling it at full optimization costs more time than it saves.
build_bench() {
  local peaks=$1 rows=$2 threads=$3
  local folder="$build/peaks$peaks"
  echo "run: building PEAKS=$peaks"
  rm -rf "$folder"
  verilator --binary --timing -j "$threads" -Wall --top-module matcher_tb \
    -GPEAKS="$peaks" -GROWS="$rows" -Mdir "$folder" -o matcher_tb "${sources[@]}" \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    > "$build/build_$peaks.log" 2>&1
}

# Run one bench variant and count it
run_bench() {
  local peaks=$1 status=$2
  local log="$build/run_$peaks.log"
  if [ "$status" -ne 0 ]; then
    echo "FAIL: PEAKS=$peaks did not build, see $build/build_$peaks.log"
    failed=$((failed + 1))
    return
  fi
  if grep -q "^PASS PEAKS=$peaks " "$log" && ! grep -q "ERROR" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL: PEAKS=$peaks, see $log"
    grep -m 5 "ERROR\|Fatal" "$log"
    failed=$((failed + 1))
  fi
}

# Build the full-size variant first and run it while the others build
build_bench 12 100000 4
status12=$?
if [ "$status12" -eq 0 ]; then
  echo "run: running PEAKS=12"
  timeout 120 "$build/peaks12/matcher_tb" > "$build/run_12.log" 2>&1 &
  runner=$!
fi

build_bench 10 10000 1 &
builder10=$!
build_bench 16 10000 2
status16=$?
wait "$builder10"
status10=$?

for peaks in 10 16; do
  status_name="status$peaks"
  if [ "${!status_name}" -eq 0 ]; then
    echo "run: running PEAKS=$peaks"
    timeout 120 "$build/peaks$peaks/matcher_tb" > "$build/run_$peaks.log" 2>&1
  fi
done
if [ "$status12" -eq 0 ]; then
  wait "$runner"
fi

for peaks in 12 10 16; do
  status_name="status$peaks"
  run_bench "$peaks" "${!status_name}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
