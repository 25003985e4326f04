# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(PWB_SDC)

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
