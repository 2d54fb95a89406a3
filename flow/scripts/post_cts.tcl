# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HQR_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

# VT MIX
source $::env(HQR_SCRIPTS)/vt_mix.tcl
