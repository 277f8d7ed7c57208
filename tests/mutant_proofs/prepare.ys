# Elaborated tnr to the word-level netlist that the proofs start from, hierarchy kept

hierarchy -top tnr
proc
memory -nomap
memory_map

# an out-of-range select reads 0, the same in every copy
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero

opt_clean
dffunmap
