# Triangulation hold proof

# Read the proof, with every clock gate written as its load enable
read_slang reciprocal.sv geometry_pipe.sv peak_parser.sv track_sequencer.sv triangulation_hold_proof.sv --top triangulation_hold_proof
prep -top triangulation_hold_proof

# Cut the memory clear and the marker's busy flag
# Both are left free, which only adds behaviour. Otherwise the 256-cycle clear and the marker's batch of 16
# projections, one per 12 cycles, come before any counterexample of the control.
select -assert-count 2 w:u_track_sequencer.clearing w:u_track_sequencer.marker_busy
cutpoint w:u_track_sequencer.clearing w:u_track_sequencer.marker_busy
opt_clean
