# deliberate test bug: the clock wire to one register of u_node_3 takes 150 ps, so that register lags its tile and clock_tree must fail on skew
source constraints/hqr_top/func.sdc

set sink [lindex [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
  expr {[string match u_node_3/* [get_full_name $pin]] ? $pin : [continue]}
}] 0]
set edges [[lindex [$sink vertices] 0] in_edge_iterator]
set driver [[$edges next] from_pin]
$edges finish
set_annotated_delay -net -from $driver -to $sink 150
