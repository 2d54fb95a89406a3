# CLOCKS
# hqr_mode is set by func.sdc or shift.sdc
set clk_period [dict get {func 1000 shift 5000} $hqr_mode]
set reg_clk_period [dict get {func 10000 shift 5000} $hqr_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one typical view for every corner, so its own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Sign-off holds scan_en in each mode. The flow leaves it free, so that the
# shift paths are timed and get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [dict get {func 0 shift 1} $hqr_mode] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CROSSINGS
# reg_clk and clk are asynchronous. Every crossing goes through the register
# port's synchronisers or is data held stable by its handshake, so each
# direction is bounded to one core cycle, counted from the launching edge
# without either tree, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning; the bounds above keep setup.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Chain
set_input_delay {*}$core -max 450 [get_ports {chain_in_valid chain_in_tag[*] chain_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {chain_in_valid chain_in_tag[*] chain_in_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {chain_out_valid chain_out_tag[*] chain_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {chain_out_valid chain_out_tag[*] chain_out_data[*]}]

# Channel rows
set rows_inputs [get_ports {rows_tvalid rows_tdata[*] rows_tlast rows_tdest[*] rows_tuser[*]}]
set_input_delay {*}$core -max 500 $rows_inputs
set_input_delay {*}$core -min 0 $rows_inputs
set_output_delay {*}$core -max 500 [get_ports rows_tready]
set_output_delay {*}$core -min 0 [get_ports rows_tready]

# Reflector read port
set_input_delay {*}$core -max 450 [get_ports {refl_req_valid refl_req_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {refl_req_valid refl_req_addr[*]}]
set_output_delay {*}$core -max 450 [get_ports {refl_req_ready refl_rsp_valid refl_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {refl_req_ready refl_rsp_valid refl_rsp_data[*]}]

# Core reset
# rst_n enters the reset pipeline's first register, so it gets the rows budget.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Register port
# Half of reg_clk's period is left outside the die: 5 ns of 10 in func, and
# 2.5 ns of the 5 ns shift period in shift. With 5 ns in shift, nothing was
# left inside the die (run top-7: reg_rst_n missed by 762 ps).
set register_budget [dict get {func 5000 shift 2500} $hqr_mode]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -max $register_budget $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max $register_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan
# The tester drives scan_en and the chains in clk, except the top's reg_clk
# chain on bit 37. Half a core cycle is left outside the die, as for the
# functional ports; the tile chains' pins are reached over the tiles.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 37} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 500 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$core -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$register_port -max 2500 [get_ports {scan_in[37]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$register_port -max 2500 [get_ports {scan_out[37]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[37]}]

# Scan enable
# The tester changes scan_en only while both clocks wait between shift and
# capture, for at least one shift period (5 ns) before and after the change.
# In the flow scan_en is therefore timed into each clock's registers from that
# clock, with five core cycles into clk, instead of a repair at full speed.
# No bench toggles scan_en with the clocks running, so this rests on the test
# protocol. Sign-off holds scan_en by case analysis, where none of this has a
# path to cover.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$register_port -max 2500 -add_delay [get_ports scan_en]
  set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]
  # An edge of scan_en reaches both domains as one edge: each domain times it
  # from its own clock only.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
}
