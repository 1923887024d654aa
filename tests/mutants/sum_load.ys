# Running sum load proof

# Read the proof, with every clock gate written as its load enable
read_slang reciprocal.sv geometry_pipe.sv sum_load_proof.sv --top sum_load_proof
prep -top sum_load_proof
