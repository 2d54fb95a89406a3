# HOLD REPAIR AFTER GLOBAL ROUTING
# The resizer undoes a hold buffer that raises its driver's transition but
# counts it as progress, and tries the same endpoint again without end. In
# run top-14 one scan hop (g_feeder[3].u_feeder.rows_data[45]_reg/QN to
# rows_data[39]_reg/SI, 10.8 ps of hold slack at FF against the flow's 12 ps
# margin) stayed at -1.221 ps of the margin from iteration 110 to 560 while
# the buffer count rose from 292 to 818; neither -max_passes nor
# -max_iterations ended it (tried on the placed database). So:
# - the stock helper's one call is split into setup, then hold, with the
#   same settings;
# - hold is repaired here to HQR_GRT_HOLD_MARGIN, still above the ECO's
#   margin of 9 ps, which repairs the routed database;
# - the resizer's buffer cap (-max_buffer_percent) ends a loop like the one
#   above with RSZ-0060, which is reported and not fatal: what is left goes
#   to the ECO, and signoff judges the result.
# ORFS sources this hook inside a procedure, hence the global names.
if {[info procs ::hqr_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::hqr_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  if {[lsearch -exact $args -hold] >= 0 || [lsearch -exact $args -setup] >= 0} {
    return [hqr_stock_repair_timing_helper {*}$args]
  }
  hqr_stock_repair_timing_helper -setup {*}$args
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(HQR_GRT_HOLD_MARGIN)
  set failed [catch {hqr_stock_repair_timing_helper -hold \
    -max_buffer_percent $::env(HQR_GRT_HOLD_BUFFER_PCT) {*}$args} message]
  set ::env(HOLD_SLACK_MARGIN) $margin
  if {$failed} {
    puts "pre_global_route: hold repair stopped: $message"
  }
}
