source $::env(HQR_SCRIPTS)/pre_cts.tcl

# The top's trunks cross the die on M6 and M7 (12 ohm/um).
set_wire_rc -clock -layer M7

# SRAM CLOCK PINS
source flow/hqr_top/sram_clock.tcl
hqr_detach_sram_clocks clk

# TRUNK
# The builder is given the nets to grow (CTS_ARGS replaces the stage's flags).
source flow/hqr_top/trunk.tcl
set ::hqr_taps [hqr_build_trunk clk BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 100.0]
set register_taps [hqr_build_row_clock reg_clk BUFx16f_ASAP7_75t_SL 50.0 150.0]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [hqr_tree_nets [concat $::hqr_taps $register_taps]]]
puts "pre_cts: clock_tree_synthesis $::env(CTS_ARGS)"
