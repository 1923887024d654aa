# Result word 1 load proof

# Read the proof, with every clock gate written as its load enable
read_slang reciprocal.sv geometry_pipe.sv word_load_proof.sv --top word_load_proof
prep -top word_load_proof
