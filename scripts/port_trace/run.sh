#!/usr/bin/env bash
# Port trace comparison against a reference commit
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
here=$root/scripts/port_trace
build=${BUILD:-$root/build/port_trace}
threads=${THREADS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}
started=$(date +%s)

# Read the arguments
# With --revision the candidate is the patched copy that eco/reacquire/prepare.sh writes in FOLDER. It runs
# release 1.4's stimulus against its own model's beats, and every port difference must be a revised response.
usage="usage: bash scripts/port_trace/run.sh [--revision FOLDER] REFERENCE_COMMIT [TEST ...]"
revision=
if [ "${1:-}" = --revision ]; then
    [ $# -ge 3 ] || { echo "$usage"; exit 2; }
    revision=${2%/}
    shift 2
fi
if [ $# -lt 1 ]; then
    echo "$usage"
    exit 2
fi
reference=$1
shift
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload review rows frame config random backpressure core_reset pose_reset both_resets pose_timing latency_tail)
fi
if [ "$threads" -gt 4 ] || [ "$threads" -lt 1 ]; then
    echo "port_trace: FAIL, THREADS must be 1 to 4"
    exit 1
fi

# Start every register at zero in both versions. Random start values are drawn in each model's own
# order, so two versions would start apart, and a register without reset would differ long after.
if [ "${RANDOM_START:-0}" != 0 ]; then
    echo "port_trace: FAIL, the comparison needs RANDOM_START 0, not $RANDOM_START"
    exit 1
fi
reset_mode=0

# Check the tools and models
for tool in verilator python3 git timeout; do
    command -v "$tool" >/dev/null || { echo "port_trace: FAIL, $tool is not installed"; exit 1; }
done
models=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "port_trace: FAIL, missing $model"; exit 1; }
done

# Resolve the reference
commit=$(git rev-parse --verify --quiet "$reference^{commit}") \
    || { echo "port_trace: FAIL, $reference is not a commit"; exit 1; }
if [ -n "$revision" ]; then
    [ -f "$revision/design.json" ] && [ -d "$revision/src/tests/cases" ] \
        || { echo "port_trace: FAIL, $revision holds no prepared copy (design.json, src/tests/cases)"; exit 1; }
    echo "port_trace: reference $reference ($(git log -1 --format=%h "$commit")), candidate is the copy in $revision"
else
    echo "port_trace: reference $reference ($(git log -1 --format=%h "$commit")), candidate is the working tree"
fi
echo "port_trace: seed $seed, RANDOM_START $reset_mode, $threads threads, build in $build"

# Both versions must run under one bench, so the bench and its cases must match the reference
# The revision is patched onto the working tree's RTL, which must then be the reference's too.
checked=(tb tests/cases)
named="tb/ or tests/cases/"
if [ -n "$revision" ]; then
    checked+=(rtl)
    named="tb/, tests/cases/ or rtl/"
fi
if ! git diff --quiet "$commit" -- "${checked[@]}"; then
    echo "port_trace: FAIL, $named in the working tree differ from $reference:"
    git diff --stat "$commit" -- "${checked[@]}" | sed 's/^/port_trace:   /'
    exit 1
fi

# Read the file lists
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
[ "$bench_top" = mlt_tracker_tb ] || { echo "port_trace: FAIL, bench top $bench_top is not mlt_tracker_tb"; exit 1; }
mapfile -t candidate_rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "${revision:-.}/design.json")
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t reference_files < <(git show "$commit:design.json" \
    | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))')
[ ${#reference_files[@]} -gt 0 ] || { echo "port_trace: FAIL, no file list in design.json at $reference"; exit 1; }

# Export the reference RTL
rm -rf "$build/reference" "$build/candidate" "$build/compare"
mkdir -p "$build/reference/src" "$build/candidate" "$build/compare"
reference_rtl=()
for path in "${reference_files[@]}"; do
    mkdir -p "$build/reference/src/$(dirname "$path")"
    git show "$commit:$path" > "$build/reference/src/$path" \
        || { echo "port_trace: FAIL, cannot export $path from $reference"; exit 1; }
    reference_rtl+=("$build/reference/src/$path")
done
for path in "${candidate_rtl[@]}"; do
    [ -f "$path" ] || { echo "port_trace: FAIL, missing $path"; exit 1; }
done
if [ -n "$revision" ]; then
    changed=0
    for path in "${candidate_rtl[@]}"; do
        cmp -s "$path" "$build/reference/src/${path#"$revision/src/"}" || changed=$(( changed + 1 ))
    done
else
    changed=$(git diff --name-only "$commit" -- "${candidate_rtl[@]}" "${reference_files[@]}" | wc -l)
fi
echo "port_trace: exported ${#reference_rtl[@]} reference files, $changed RTL files differ in the candidate"

# Take the clock-gate model from the bench script, so that both builds use its model
sed -n "/<<'MODEL'/,/^MODEL$/p" tb/run.sh | sed '1d;$d' > "$build/sg13g2_slgcp_1.v"
grep -q "module sg13g2_slgcp_1" "$build/sg13g2_slgcp_1.v" \
    || { echo "port_trace: FAIL, no sg13g2_slgcp_1 model found in tb/run.sh"; exit 1; }
models+=("$build/sg13g2_slgcp_1.v")

# List the ports, which must be the same in both versions
top_file=$(printf '%s\n' "${candidate_rtl[@]}" | grep "/$top\.sv$" || true)
reference_top_file=$(printf '%s\n' "${reference_rtl[@]}" | grep "/$top\.sv$" || true)
[ -n "$top_file" ] && [ -n "$reference_top_file" ] || { echo "port_trace: FAIL, no $top.sv in the file list"; exit 1; }
python3 "$here/port_trace.py" ports --top "$top" "$reference_top_file" "$top_file" \
    > "$build/ports.txt" || { echo "port_trace: FAIL, cannot list the ports of $top"; exit 1; }
mapfile -t ports < <(awk '{print $2}' "$build/ports.txt")
echo "port_trace: tracing $(grep -c '^input' "$build/ports.txt") inputs and" \
     "$(grep -c '^output' "$build/ports.txt") outputs of $bench_top.dut"

# Trace only the ports of the design instance
{
    echo '`verilator_config'
    echo 'tracing_off -scope "*"'
    for port in "${ports[@]}"; do
        echo "tracing_on -scope \"$bench_top.dut.$port\""
    done
} > "$build/ports.vlt"

# Trace the revision's REACQUIRE bits too, and write its cases for release 1.4's stimulus
cp "$build/ports.vlt" "$build/candidate.vlt"
watched=()
if [ -n "$revision" ]; then
    watched=(reacquire reacquire_shadow)
    for signal in "${watched[@]}"; do
        echo "tracing_on -scope \"$bench_top.dut.$signal\"" >> "$build/candidate.vlt"
    done
    mkdir -p "$build/candidate/cases"
    python3 "$here/port_trace.py" cases --reference tests/cases --revision "$revision/src/tests/cases" \
        --out "$build/candidate/cases" "${tests[@]}" \
        || { echo "port_trace: FAIL, cannot match the revision's cases to release 1.4's stimulus"; exit 1; }
fi

# Build the bench once per version with the options of tb/run.sh. The main that --binary writes
# opens no trace, so --binary is split into its parts around a main that does.
build_bench() {
    local version=$1 config=$2
    shift 2
    local start
    start=$(date +%s)
    verilator --cc --exe --build --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module "$bench_top" -j "$threads" \
        --Mdir "$build/$version/obj" -o mlt_tracker_tb \
        "$config" "${models[@]}" "$@" "${bench[@]}" "$here/bench_main.cpp" \
        > "$build/$version/build.log" 2>&1 \
        || { tail -30 "$build/$version/build.log"; echo "port_trace: FAIL, the $version build failed"; exit 1; }
    echo "port_trace: built the $version bench in $(( $(date +%s) - start )) s"
}
build_bench reference "$build/ports.vlt" "${reference_rtl[@]}"
build_bench candidate "$build/candidate.vlt" "${candidate_rtl[@]}"

# Run one test on one version and record the bench's verdict
run_test() {
    local version=$1 test=$2
    local log=$build/$version/$test.log
    local start status last
    local cases=()
    if [ -n "$revision" ] && [ "$version" = candidate ]; then
        cases=("+cases=$build/candidate/cases")
    fi
    start=$(date +%s%N)
    status=0
    timeout 120 "$build/$version/obj/mlt_tracker_tb" +verilator+seed+"$seed" \
        +verilator+rand+reset+"$reset_mode" "+test=$test" "+seed=$seed" "+period_ns=7.35" "${cases[@]}" \
        "+port_trace=$build/$version/$test.vcd" > "$log" 2>&1 || status=$?
    last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;/^FIGURE /d;/^$/d;p' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        echo pass > "$build/$version/$test.verdict"
    else
        echo "exit $status, last line: $last" > "$build/$version/$test.verdict"
    fi
    printf 'port_trace: ran %-9s %-14s %6d ms  %s\n' "$version" "$test" \
        $(( ($(date +%s%N) - start) / 1000000 )) "$(cat "$build/$version/$test.verdict")"
}

# Compare the two traces of one test
compare_test() {
    local test=$1
    local status=0
    if [ -n "$revision" ]; then
        python3 "$here/port_trace.py" revision --scope "$bench_top.dut" --ports "$(IFS=,; echo "${ports[*]}")" \
            --clocks clk_core,clk_pose --watch "$(IFS=,; echo "${watched[*]}")" \
            --reference-expected "tests/cases/$test.exp.hex" --candidate-expected "$build/candidate/cases/$test.exp.hex" \
            "$build/reference/$test.vcd" "$build/candidate/$test.vcd" > "$build/compare/$test.txt" 2>&1 || status=$?
    else
        python3 "$here/port_trace.py" compare --scope "$bench_top.dut" --ports "$(IFS=,; echo "${ports[*]}")" \
            --clocks clk_core,clk_pose "$build/reference/$test.vcd" "$build/candidate/$test.vcd" \
            > "$build/compare/$test.txt" 2>&1 || status=$?
    fi
    echo "$status" > "$build/compare/$test.status"
}

# Run at most as many jobs as threads
running=0
throttle() {
    if [ "$running" -ge "$threads" ]; then
        wait -n || true
        running=$(( running - 1 ))
    fi
    running=$(( running + 1 ))
}

echo "port_trace: running ${#tests[@]} tests on both versions"
for test in "${tests[@]}"; do
    for version in reference candidate; do
        throttle
        run_test "$version" "$test" &
    done
done
wait
running=0

echo "port_trace: comparing the traces at every rising edge of clk_core and clk_pose"
for test in "${tests[@]}"; do
    throttle
    compare_test "$test" &
done
wait

# Report one line per test
passed=0
failed=0
for test in "${tests[@]}"; do
    problems=()
    for version in reference candidate; do
        verdict=$(cat "$build/$version/$test.verdict" 2>/dev/null || echo "no verdict")
        [ "$verdict" = pass ] || problems+=("$version bench did not pass ($verdict)")
        [ -s "$build/$version/$test.vcd" ] || problems+=("no $version trace")
    done
    status=$(cat "$build/compare/$test.status" 2>/dev/null || echo 2)
    summary=$(tail -n 1 "$build/compare/$test.txt" 2>/dev/null || echo "no comparison")
    if [ "$status" -eq 0 ] && [ ${#problems[@]} -eq 0 ]; then
        printf 'port_trace: %-14s PASS: %s\n' "$test" "$summary"
        passed=$(( passed + 1 ))
    else
        [ "$status" -eq 0 ] || problems=("$summary" "${problems[@]}")
        detail=$(printf '%s; ' "${problems[@]}")
        printf 'port_trace: %-14s FAIL: %s\n' "$test" "${detail%; }"
        failed=$(( failed + 1 ))
    fi
    grep '^port_trace:' "$build/compare/$test.txt" || true
done
echo "port_trace: took $(( $(date +%s) - started )) s"
echo "port_trace: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
