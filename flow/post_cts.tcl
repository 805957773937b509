# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(LECCO_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and repair buffers join the supply nets
global_connect
