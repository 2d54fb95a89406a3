# CLOCKS
# hqr_mode is set by func.sdc or shift.sdc
set clk_period [dict get {func 1000 shift 5000} $hqr_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Sign-off holds scan_en in each mode. The flow leaves it free, so that the
# shift paths are timed and get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [dict get {func 0 shift 1} $hqr_mode] [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without drivers, because write_timing_model
# would fold the driver's delay into every arc of the tile.
if {![info exists ::hqr_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# SLEW
# The specification's limit at every corner. The fast libraries allow more, so
# without it the flow left 14 pins at up to 328 ps at FF (run node-6).
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain link
# Node n's output register reaches node n+1's input register in one cycle over
# a channel of at most 12 um. Of 1000 ps less 30 of uncertainty, the channel
# takes 10 and the spread of the tiles' insertion window 50, and each tile gets
# half of the remaining 910 ps for its own edge-to-register path. So the
# outside of each port holds 1000 - 30 - 455 = 515 ps.
# For hold, both sides must together cover the 50 ps spread and the 8 ps hold
# uncertainty: -25 ps at the input and -25 ps at the output.
set_input_delay {*}$outside -max 515 [get_ports {chain_in_valid chain_in_tag[*] chain_in_data[*]}]
set_input_delay {*}$outside -min -25 [get_ports {chain_in_valid chain_in_tag[*] chain_in_data[*]}]
set_output_delay {*}$outside -max 515 [get_ports {chain_out_valid chain_out_tag[*] chain_out_data[*]}]
set_output_delay {*}$outside -min -25 [get_ports {chain_out_valid chain_out_tag[*] chain_out_data[*]}]

# Rows, reflector and status
# The feeder and reflector registers sit under the tile, past two SRAM rows
# (about 100 um of wire with repeaters). The tile keeps 350 ps for its
# edge-to-register path and leaves 1000 - 30 - 350 = 620 ps outside, which
# gives the top 570 ps after the 50 ps insertion spread.
set south_inputs [get_ports {rows_valid rows_data[*]}]
set south_outputs [get_ports {rows_start rows_tag[*] refl_valid refl_data[*] stat_job_done stat_busy}]
set_input_delay {*}$outside -max 620 $south_inputs
set_input_delay {*}$outside -min -25 $south_inputs
set_output_delay {*}$outside -max 620 $south_outputs
set_output_delay {*}$outside -min -25 $south_outputs

# Reset
# rst_n comes from the top's reset pipeline and enters one register here.
set_input_delay {*}$outside -max 620 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]

# Scan
# Chains run straight from the top's pins to the tile's, so the top owns most
# of the path: the tile keeps 350 ps, as on the south edge.
set_input_delay {*}$outside -max 620 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -25 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 620 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -25 [get_ports {scan_out[*]}]

# Scan enable
# scan_en changes only while the clocks wait between shift and capture, so the
# flow gives its fan-out five core cycles instead of a repair at full speed.
# Sign-off holds scan_en by case analysis, where this has no path to cover.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
