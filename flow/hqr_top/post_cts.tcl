# CLONED CLOCK GATES
# The tree builder clones a clock gate whose registers lie in far clusters, and
# leaves the clone's clock pin unconnected when the gate's clock is one of the
# nets that it grows (run top-9: a gate of feeder 1). The clone is joined to
# the clock of the gate that it was cloned from.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set source [[ord::get_db_block] findInst $original]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL" && $source ne "NULL"} {
    $clock connect [[$source findITerm CLK] getNet]
    puts "post_cts: [$inst getName] joined to [[$clock getNet] getName]"
  }
}

# SRAM CLOCK PINS
hqr_attach_sram_clocks clk $::env(HQR_SRAM_LEAVES) BUFx12f_ASAP7_75t_L

# The tree as built, before balance and repair, for triage.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[env_var_equals HQR_TREE_ONLY 1]} {
  exit 0
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HQR_SDC)
estimate_parasitics -placement

# TOP CLOCK BALANCE
source flow/hqr_top/balance_top.tcl
hqr_balance_top $::hqr_taps hqr_node $::env(HQR_TILE_INSERTION_PS) $::env(HQR_TOP_EARLY_PS) BUFx4_ASAP7_75t_L 24

# SCAN ORDER
# Stitched by location before the tree, 5,300 of run top-10's 10,374 hold
# buffers sat on scan hops between leaf nets (4,404 inside the feeders).
source $::env(HQR_SCRIPTS)/scan_order.tcl
source flow/hqr_top/scan_tail.tcl

# REPAIR
# Setup first; hold repair stops at the resizer's buffer cap (RSZ-0060) while
# the top's tree is late at the die's edges (run top-4), and what it leaves
# is reported by sign-off.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  puts "post_cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# TRUNK WIRES
hqr_trunk_ndr

# SUPPLIES OF NEW CELLS
global_connect

# VT MIX
source $::env(HQR_SCRIPTS)/vt_mix.tcl
