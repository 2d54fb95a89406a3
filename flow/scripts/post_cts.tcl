# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HQR_SDC)
estimate_parasitics -placement

# GATED AND FREE BRANCHES
if {[env_var_equals HQR_BALANCE_CLOCK 1]} {
  source $::env(HQR_SCRIPTS)/balance_clock.tcl
  hqr_balance_clock [get_name [get_ports clk]] BUFx4_ASAP7_75t_L 6
}

# SCAN ORDER
source $::env(HQR_SCRIPTS)/scan_order.tcl

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

# VT MIX
source $::env(HQR_SCRIPTS)/vt_mix.tcl
