# deliberate test bug: the clock buffer that drives one register of u_node_3 is ten times slower, so that register lags its tile and clock_tree must fail on skew
source constraints/hqr_top/func.sdc

set sink [lindex [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
  expr {[string match u_node_3/* [get_full_name $pin]] ? $pin : [continue]}
}] 0]
set edges [[lindex [$sink vertices] 0] in_edge_iterator]
set driver [[$edges next] from_pin]
$edges finish
set buffer [sta::Pin_instance $driver]
if {[sta::Pin_is_top_level_port $driver] || $buffer eq "NULL"} {
  error "[get_full_name $sink] has no clock buffer to slow down"
}
set_timing_derate -early 10 -cell_delay [get_cells [get_full_name $buffer]]
set_timing_derate -late 10 -cell_delay [get_cells [get_full_name $buffer]]
