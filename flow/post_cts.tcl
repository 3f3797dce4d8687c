# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean register clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(MANUS_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
