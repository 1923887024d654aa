# Booth digit proof

# Cut both copies at their registers
read_slang --top geometry_pipe reciprocal.sv geometry_pipe.sv
script booth_prepare.ys
rename geometry_pipe gold
design -stash gold
read_slang --top geometry_pipe reciprocal.sv geometry_pipe_mutant.sv
script booth_prepare.ys
rename geometry_pipe mutant
design -copy-from gold -as gold gold

# Compare every output and register input
miter -equiv -flatten -make_assert -ignore_gold_x gold mutant miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -timeout 900
