# The port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
source $::env(GALIUM_SDC)
estimate_parasitics -placement

repair_timing_helper -sequence unbuffer,sizeup,swap,clone,split
detailed_placement
check_placement -verbose
global_connect
