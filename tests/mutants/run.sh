#!/usr/bin/env bash
# Surviving mutant proofs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/mutants"
build="$root/build/mutant_proofs"
controls=0
if [ "${1:-}" = "--controls" ]; then
  controls=1
  shift
fi
proofs="${*:-request_sync booth_digit triangulation_hold word_load sum_load}"

# Check the tools
for tool in yosys sby yosys-abc python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Replace one text in a copy, and stop unless it occurs exactly once
edit() {
  python3 - "$@" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FAIL: {path}: expected one '{old.strip()}', found {text.count(old)}")
open(path, "w").write(text.replace(old, new))
PY
}

# Start a work folder with copies of the RTL
prepare() {
  local name=$1
  shift
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  for file in "$@"; do
    cp "$root/rtl/$file.sv" "$work/"
  done
}

# Write every clock gate in the copies as the load enable that it implements
# The rewritten copies load as the gated RTL does with scan_en low, so they model the functional mode only.
enables() {
  local file
  for file in "$@"; do
    python3 "$here/gates_as_enables.py" "$work/$file.sv" || return 1
  done
}

# Build the model and prove it with ABC, after signal correspondence has merged the registers that both copies share
abc_prove() {
  local script=$1
  cp "$here/model.ys" "$work/"
  got=ERROR
  (cd "$work" && yosys -q -l model.log -p "script $script; script model.ys" > /dev/null 2>&1) || return 0
  (cd "$work" && timeout 1200 yosys-abc -c "read_aiger model.aig; fold; strash; scorr; pdr" > abc.log 2>&1) || true
  grep -q "^Property proved" "$work/abc.log" && got=PASS
  grep -q "was asserted in frame" "$work/abc.log" && got=FAIL
  return 0
}

# Compare a verdict with the expected one
passed=0
failed=0
verdict() {
  local name=$1
  local expected=$2
  if [ "$got" = "$expected" ]; then
    echo "proof $name: $got as expected, $((SECONDS - started)) s"
    passed=$((passed + 1))
  else
    echo "proof $name: $got, expected $expected, $((SECONDS - started)) s, see $work"
    failed=$((failed + 1))
  fi
}

# Mutant 17: the request synchronizer's second flop without its reset
request_sync() {
  local label=$1
  local expected=$2
  prepare "request_sync_$label" sync_cell reset_sync clock_gate pose_sync
  cp "$here/request_sync.sby" "$here/request_sync_proof.sv" "$root/tests/unit/top_smoke/sg13g2_slgcp_1.v" "$work/"
  sed -e 's/^module sync_cell (/module sync_cell_mutant (/' "$work/sync_cell.sv" > "$work/sync_cell_mutant.sv"
  edit "$work/sync_cell_mutant.sv" "      q <= 1'b0;"$'\n' ""
  edit "$work/sync_cell_mutant.sv" "      q <= first_stage;"$'\n' ""
  edit "$work/sync_cell_mutant.sv" $'\nendmodule' $'\n  always_ff @(posedge clk) begin\n    q <= first_stage;\n  end\n\nendmodule'
  sed -e 's/^module pose_sync (/module pose_sync_mutant (/' "$work/pose_sync.sv" > "$work/pose_sync_mutant.sv"
  edit "$work/pose_sync_mutant.sv" "  sync_cell u_request_sync (" "  sync_cell_mutant u_request_sync ("
  if [ "$label" = control ]; then
    edit "$work/request_sync_proof.sv" "    assume (!scan_mode);"$'\n' ""
  fi
  echo "run: request synchronizer, $label"
  local status=0
  (cd "$work" && sby -f request_sync.sby > sby.log 2>&1) || status=$?
  got=ERROR
  [ "$status" -eq 0 ] && got=PASS
  [ "$status" -eq 2 ] && got=FAIL
  verdict "request_sync_$label" "$expected"
}

# Mutant 22: Booth digit 111 marked negative in the third multiplier row
# The registers are cut, so the gates only set which register inputs are compared. Written as load
# enables, each compared input is the register's next state.
booth_digit() {
  local label=$1
  local expected=$2
  prepare "booth_digit_$label" reciprocal geometry_pipe
  enables reciprocal geometry_pipe
  cp "$here/booth_digit.ys" "$here/booth_prepare.ys" "$work/"
  cp "$work/geometry_pipe.sv" "$work/geometry_pipe_mutant.sv"
  local change="(digit[0] && i != 2)"
  [ "$label" = control ] && change="(digit[0] || i == 2)"
  edit "$work/geometry_pipe_mutant.sv" "row_negative[i] = digit[2] && !(digit[1] && digit[0]);" \
    "row_negative[i] = digit[2] && !(digit[1] && $change);"
  echo "run: Booth digit, $label"
  (cd "$work" && timeout 1200 yosys -q -l yosys.log booth_digit.ys > /dev/null 2>&1) || true
  got=ERROR
  grep -q "no model found: SUCCESS" "$work/yosys.log" && got=PASS
  grep -q "model found: FAIL" "$work/yosys.log" && got=FAIL
  verdict "booth_digit_$label" "$expected"
}

# Mutant 23: the triangulation term of row_load stuck at 0
# The mutant run proves on the unchanged RTL that the term is 0 whenever the rest of row_load is 1,
# which holds whichever uses of row_load the mutant reaches.
triangulation_hold() {
  local label=$1
  local expected=$2
  prepare "triangulation_hold_$label" reciprocal geometry_pipe peak_parser track_sequencer
  cp "$here/triangulation_hold.ys" "$here/triangulation_hold_proof.sv" "$work/"
  # Let a sample row fill while the one before it still triangulates
  if [ "$label" = control ]; then
    edit "$work/track_sequencer.sv" \
      $'  assign pace_hold = (match_busy & (pace_count != 6\'d0))\n                   | ((window_row[2:0] == 3\'d0) & triangulation_busy);' \
      $'  assign pace_hold = match_busy & (pace_count != 6\'d0);'
  fi
  enables reciprocal geometry_pipe track_sequencer
  echo "run: triangulation hold, $label"
  abc_prove triangulation_hold.ys
  verdict "triangulation_hold_$label" "$expected"
}

# Mutant 27: the compose test of result word 1's load stuck at 1
# The mutant run proves on the unchanged RTL that front step 38 is reached by a compose only, so the
# mutant's word_load[1] equals the design's in every cycle.
word_load() {
  local label=$1
  local expected=$2
  prepare "word_load_$label" reciprocal geometry_pipe
  cp "$here/word_load.ys" "$here/word_load_proof.sv" "$work/"
  # Let every operation count to step 62
  if [ "$label" = control ]; then
    edit "$work/geometry_pipe.sv" \
      "  assign front_last = (front_code == OP_COMPOSE) ? 6'd62 : 6'd12;" \
      "  assign front_last = 6'd62;"
  fi
  enables reciprocal geometry_pipe
  echo "run: word 1 load, $label"
  abc_prove word_load.ys
  verdict "word_load_$label" "$expected"
}

# Mutant 105: accumulate_2 held at 1, so the running sum loads the product in every cycle
# The mutant run proves on the unchanged RTL that every load that reads the sum or the product sees the
# value that the mutant holds as well, so no register of the mutant, and no output, can differ.
sum_load() {
  local label=$1
  local expected=$2
  prepare "sum_load_$label" reciprocal geometry_pipe
  cp "$here/sum_load.ys" "$here/sum_load_proof.sv" "$work/"
  # Check the load conditions that the proof restates
  # Replacing each text by itself stops the run when the RTL no longer has it.
  local text
  for text in \
    "    .enable      (front_step == 6'd10 && front_code == OP_TRIANGULATE)," \
    "    if (front_step == 6'd8 && front_code == OP_PROJECT) begin" \
    "    end else if (back_triangulate && (back_stage[4] || back_stage[6])) begin" \
    "    .enable      ((front_code == OP_COMPOSE && front_step == 6'd26) || project_write || triangulate_write)," \
    "    .enable      (front_step != 6'd0 || back_stage[7:1] != 7'd0 || inverse_done),"; do
    edit "$work/geometry_pipe.sv" "$text" "$text"
  done
  # Load Xp at step 9, two cycles after its sum
  if [ "$label" = control ]; then
    edit "$work/geometry_pipe.sv" \
      "  assign front_x_load = (front_step == 6'd8 && front_code == OP_PROJECT)" \
      "  assign front_x_load = (front_step == 6'd9 && front_code == OP_PROJECT)"
  fi
  enables reciprocal geometry_pipe
  echo "run: running sum load, $label"
  abc_prove sum_load.ys
  verdict "sum_load_$label" "$expected"
}

# Rewrite every RTL file and elaborate the whole block from the copies
# The clock gate and the kit's SRAM models are left out, so a gate that the rewrite missed stops the
# elaboration. The macros are declared as black boxes with the kit's port lists.
rewrite_check() {
  prepare rewrite_check $(cd "$root/rtl" && ls *.sv | sed -e 's/\.sv$//' | grep -v '^clock_gate$')
  enables $(cd "$work" && ls *.sv | sed -e 's/\.sv$//')
  cat > "$work/macros.sv" <<'MACROS'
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
MACROS
  echo "run: gates as enables on every RTL file"
  if (cd "$work" && yosys -q -l yosys.log -p "read_slang --top mlt_tracker $(ls *.sv | tr '\n' ' ');
      hierarchy -check -top mlt_tracker" > /dev/null 2>&1); then
    echo "check rewrite: PASS, the rewritten block elaborates"
    passed=$((passed + 1))
  else
    echo "check rewrite: FAIL, see $work/yosys.log"
    failed=$((failed + 1))
  fi
}

# Check the rewrite, prove each survivor, and show that each proof fails on a changed design
mkdir -p "$build"
rewrite_check
for proof in $proofs; do
  started=$SECONDS
  "$proof" mutant PASS
  if [ "$controls" -eq 1 ]; then
    started=$SECONDS
    "$proof" control FAIL
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
