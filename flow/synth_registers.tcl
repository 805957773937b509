# Flatten and map register arrays here, before synthesis proper, so that each flip-flop keeps the
# RTL's name and index. Synthesis otherwise widens and shares these arrays as memories, and merges
# flip-flops with equal inputs, which the RTL equivalence check cannot pair.
setattr -mod -unset keep_hierarchy
setattr -unset keep_hierarchy
flatten
opt_clean

# REGISTER ARRAYS
memory_collect
memory_map
opt_clean

# KEEP EVERY FLIP-FLOP
setattr -set keep 1 t:$*dff* t:$*dlatch*
