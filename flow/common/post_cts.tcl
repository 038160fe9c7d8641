# port budgets count from the mean clock arrival, which exists only once the tree is built:
# read the constraints again, then repair here, as the stock step repaired before this point
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
