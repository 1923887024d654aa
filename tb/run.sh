#!/usr/bin/env bash
# Tracker bench on the RTL
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD:-$root/build/bench}
threads=${THREADS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

# Start registers at zero, or with RANDOM_START=1 at ones and with 2 at random values
reset_mode=${RANDOM_START:-0}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload review rows frame config random backpressure core_reset pose_reset both_resets pose_timing latency_tail
           reacquire pose_lead pose_behind)
fi

# Check the tools and models
command -v verilator >/dev/null || { echo "run: verilator is not installed"; exit 1; }
command -v python3 >/dev/null || { echo "run: python3 is not installed"; exit 1; }
models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "run: missing $model"; exit 1; }
done

# Model the clock-gate cell, because Verilator cannot read the kit's primitives
mkdir -p "$build"
cat > "$build/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
models+=("$build/sg13g2_slgcp_1.v")

# Read the file lists from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench
echo "run: building the bench in $build"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module mlt_tracker_tb -j "$threads" \
    --Mdir "$build/obj" -o mlt_tracker_tb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "run: build failed"; exit 1; }
echo "run: built in $(( $(date +%s) - start )) s"

# Run each test from the project's root
failed=0
total=0
for test in "${tests[@]}"; do
    log="$build/$test.log"
    start=$(date +%s%N)
    timeout 120 "$build/obj/mlt_tracker_tb" +verilator+seed+"$seed" +verilator+rand+reset+"$reset_mode" \
        "+test=$test" "+seed=$seed" "+period_ns=7.35" > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$(( total + milliseconds ))
    # Take the last line the bench printed before Verilator's closing report
    last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;/^FIGURE /d;/^$/d;p' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=1
    fi
    grep "^FIGURE" "$log" | sed "s/^/run: $test: /" || true
    grep "^bench: reset lengths: " "$log" | sed "s/^bench: reset lengths: /run: $test: /" || true
    grep "^bench: marker budget: " "$log" | sed "s/^bench: /run: $test: /" || true
    grep "^bench: pose crossing: " "$log" | sed "s/^bench: /run: $test: /" || true
    printf 'run: %-14s %-4s %4d.%03d s  %s\n' "$test" "$verdict" $(( milliseconds / 1000 )) $(( milliseconds % 1000 )) "$last"
done
printf 'run: all runs took %d.%03d s\n' $(( total / 1000 )) $(( total % 1000 ))
exit $failed
