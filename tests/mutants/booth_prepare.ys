# Booth digit proof, one copy
proc
flatten

# Tie the reset off
# Both copies load the same constants in reset, so only the running logic needs comparing.
delete -port geometry_pipe/rst_n
cd geometry_pipe
connect -set rst_n 1'1
cd ..
opt -fast

# Turn every register into an input and an output
memory -nomap
memory_map
opt -fast
dffunmap
select -assert-none t:$adff t:$aldff t:$dffsr
expose -evert-dff t:$dff
opt_clean
select -assert-none t:$dff
