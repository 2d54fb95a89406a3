source $::env(HQR_SCRIPTS)/pre_cts.tcl

# SRAM CLOCK PINS
source flow/hqr_top/sram_clock.tcl
hqr_detach_sram_clocks clk
