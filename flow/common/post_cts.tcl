# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again with the tree built before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
