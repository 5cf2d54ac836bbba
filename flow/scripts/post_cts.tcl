# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that at_mean_arrival gives
# each port delay its reference pin, and timing is then repaired at both
# corners.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# scan_en is let free, so that the stitched chains get the hold repair that
# shift mode needs. Held at 1 it would pass no edge through the clock gates,
# whose registers would then go unchecked. test_mode stays at 0.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
