# Lower window centre proof

read_slang clock_gate_open.sv gate_interp.sv gate_interp_mutant.sv --top gate_interp --top gate_interp_mutant
read_verilog -formal -sv low_centre_proof.sv
prep -top low_centre_proof

# Start every register of both copies at 0, as the reset leaves the controlled ones
setundef -init -zero
