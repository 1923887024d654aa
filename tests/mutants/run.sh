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
proofs="${*:-request_sync booth_digit low_centre triangulation_hold}"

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
    echo "proof $name: $got as expected"
    passed=$((passed + 1))
  else
    echo "proof $name: $got, expected $expected, see $work"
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

# Mutant 21: Booth digit 111 marked negative in the third multiplier row
booth_digit() {
  local label=$1
  local expected=$2
  prepare "booth_digit_$label" reciprocal geometry_pipe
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

# Mutant 25: bit 1 of line 6's lower centre inverted at each upper capture
low_centre() {
  local label=$1
  local expected=$2
  prepare "low_centre_$label" gate_interp
  cp "$here/low_centre.ys" "$here/low_centre_proof.sv" "$here/clock_gate_open.sv" "$work/"
  sed -e 's/^module gate_interp (/module gate_interp_mutant (/' "$work/gate_interp.sv" > "$work/gate_interp_mutant.sv"
  local condition="capture_slot[1][1]"
  [ "$label" = control ] && condition="capture_slot[1] == 2'd2"
  edit "$work/gate_interp_mutant.sv" \
    $'          high_centre[2 * m + capture_slot[1][0]] <= read_data[m][15:0];\n        end\n      end\n' \
    $'          high_centre[2 * m + capture_slot[1][0]] <= read_data[m][15:0];\n        end\n      end\n'"      if ($condition) begin"$'\n        low_centre[6][1] <= ~low_centre[6][1];\n      end\n'
  # Write the line registers' clock gate as the load enable that it implements, in both copies.
  # The model then has one clock, and an open gate would compare windows in cycles that never load.
  for file in gate_interp.sv gate_interp_mutant.sv; do
    edit "$work/$file" "    always_ff @(posedge line_clk) begin" \
      "    always_ff @(posedge clk) if (step_valid && step_line == 3'(l)) begin"
  done
  echo "run: lower centre, $label"
  abc_prove low_centre.ys
  verdict "low_centre_$label" "$expected"
}

# Mutant 22: the triangulation term of row_load stuck at 0
# The mutant run proves on the unchanged RTL that the term is 0 whenever the rest of row_load is 1,
# which holds whichever uses of row_load the mutant reaches.
triangulation_hold() {
  local label=$1
  local expected=$2
  prepare "triangulation_hold_$label" reciprocal geometry_pipe peak_parser track_sequencer
  cp "$here/triangulation_hold.ys" "$here/triangulation_hold_proof.sv" "$here/clock_gate_open.sv" "$work/"
  # Let a sample row fill while the one before it still triangulates
  if [ "$label" = control ]; then
    edit "$work/track_sequencer.sv" \
      $'  assign pace_hold = (match_busy & (pace_count != 6\'d0))\n                   | ((window_row[2:0] == 3\'d0) & triangulation_busy);' \
      $'  assign pace_hold = match_busy & (pace_count != 6\'d0);'
  fi
  echo "run: triangulation hold, $label"
  abc_prove triangulation_hold.ys
  verdict "triangulation_hold_$label" "$expected"
}

# Prove each survivor, and show that each proof fails on a changed design
mkdir -p "$build"
for proof in $proofs; do
  "$proof" mutant PASS
  if [ "$controls" -eq 1 ]; then
    "$proof" control FAIL
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
