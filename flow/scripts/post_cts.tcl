# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that at_mean_arrival gives
# each port delay its reference pin, and timing is then repaired.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
