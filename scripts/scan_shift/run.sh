#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

start=$(date +%s)
root=$(cd "$(dirname "$0")/../.." && pwd)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-3}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
database=$root/build/flow/3_2_scan_stitch.odb
netlist=""

fail() {
    echo "scan_shift: $1"
    echo "scan_shift: FAIL after $(( $(date +%s) - start )) s"
    exit 1
}

step() {
    echo "scan_shift: $1 ($(( $(date +%s) - start )) s)"
}

# Read the arguments
# A netlist given with --netlist is simulated in place of the one written from the database.
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$(realpath -m "$2"); shift 2 ;;
        -*) fail "unknown option $1; usage: run.sh [DATABASE] [--netlist NETLIST]" ;;
        *) database=$(realpath -m "$1"); shift ;;
    esac
done
cd "$root"
build=${SCAN_BUILD:-build/scan_shift}

# Check the tools and inputs
for tool in openroad verilator python3 make c++ timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "missing database $database"
[ -f "$liberty" ] || fail "missing Liberty $liberty"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$build"
rm -rf "$build/obj" "$build"/{netlist.v,chains.txt,chains.svh,cells.v,models.v,*.log}

# Write the netlist and trace the chains
step "writing the netlist and tracing the chains of $database"
SCAN_DATABASE=$database SCAN_BUILD=$build timeout 120 \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/scan_shift/write_netlist.tcl \
    > "$build/trace.log" 2>&1
status=$?
grep "^scan_shift:" "$build/trace.log"
[ $status -eq 0 ] || { grep -v "^scan_shift:" "$build/trace.log" | tail -5; fail "tracing failed (exit $status)"; }
[ -s "$build/chains.txt" ] && [ -s "$build/netlist.v" ] || fail "OpenROAD wrote no netlist or chain list"
if [ -n "$netlist" ]; then
    echo "scan_shift: simulating $netlist against the chains of $database"
    cp "$netlist" "$build/netlist.v"
fi

# Model the clock gate and the SRAMs
# In shift the SRAMs only need their ports, and a plain memory keeps their outputs driven.
cat > "$build/models.v" <<'MODELS'
// Written by scripts/scan_shift/run.sh

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
MODELS
for width in 48 32; do
    high=$(( width - 1 ))
    cat >> "$build/models.v" <<MODELS

module RM_IHPSG13_1P_256x${width}_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [$high:0] A_DIN, input A_DLY,
  output reg [$high:0] A_DOUT, input [$high:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [$high:0] A_BIST_DIN, input [$high:0] A_BIST_BM);
  reg [$high:0] memory [0:255];
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    if (A_MEN && A_REN) A_DOUT <= memory[A_ADDR];
  end
endmodule
MODELS
done

# Generate the cell models and the bench's chain view
step "generating the cell models and the chain view"
python3 scripts/scan_shift/cell_models.py --liberty "$liberty" --netlist "$build/netlist.v" \
    --exclude sg13g2_slgcp_1 RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    --out "$build/cells.v" || fail "the cell models could not be generated"
python3 scripts/scan_shift/bench_chains.py --chains "$build/chains.txt" --out "$build/chains.svh" || fail "the chain view could not be generated"

# Compile
# Build the C++ at -O0, which halves the build time, while the shift still runs in seconds.
step "compiling with Verilator"
timeout 170 verilator --binary --timing -j "$threads" --verilate-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --timescale 1ns/1ps -Wno-lint -Wno-style --x-initial unique \
    -I"$build" -Mdir "$build/obj" \
    "$build/cells.v" "$build/models.v" "$build/netlist.v" scripts/scan_shift/scan_shift_tb.sv \
    > "$build/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -m 10 "%Error" "$build/compile.log"; fail "Verilator failed (exit $status)"; }

# Shift from a random start state and name the flops in the reports
step "simulating"
timeout 120 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
    | tee "$build/sim.log" \
    | awk 'NR == FNR {
               if ($1 == "chain") chain = $2; else if ($1 ~ /^[0-9]+$/) name[chain " " $1] = $3
               next
           }
           /^scan_shift:/ {
               for (i = 1; i < NF; i++) if ($i == "chain" && $(i + 2) == "flop") key = $(i + 1) " " $(i + 3)
               if (key in name) $0 = $0 " (" name[key] ")"
               key = ""
               print
               fflush()
           }' "$build/chains.txt" -
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || { tail -5 "$build/sim.log"; fail "the simulation stopped (exit $status)"; }
grep -q "^SCAN SHIFT PASS$" "$build/sim.log" || fail "the chains did not shift as traced"
echo "scan_shift: PASS after $(( $(date +%s) - start )) s"
