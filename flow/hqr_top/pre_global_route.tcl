# HOLD REPAIR PASSES AFTER GLOBAL ROUTING
# The resizer undoes a hold buffer that raises its driver's transition but
# still counts it as progress, so it tries the same endpoint again, pass after
# pass, up to its default of 10,000 passes. In run top-14 one scan hop
# (g_feeder[3].u_feeder.rows_data[45]_reg/QN to rows_data[39]_reg/SI, 10.8 ps
# of hold slack at FF against the 12 ps margin) stayed at -1.221 ps from pass
# 110 to pass 470 while the buffer count rose from 292 to 742. The stock
# helper's one call (setup, then hold) is split in two, with the same
# settings, and the hold passes are capped; what hold repair leaves goes to
# the ECO's hold repair on the routed database, and signoff judges the result.
# ORFS sources this hook inside a procedure, hence the global names.
if {[info procs ::hqr_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::hqr_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  if {[lsearch -exact $args -hold] >= 0 || [lsearch -exact $args -setup] >= 0} {
    return [hqr_stock_repair_timing_helper {*}$args]
  }
  hqr_stock_repair_timing_helper -setup {*}$args
  hqr_stock_repair_timing_helper -hold -max_passes $::env(HQR_GRT_HOLD_PASSES) {*}$args
}
