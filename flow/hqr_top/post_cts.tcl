# SRAM CLOCK PINS
hqr_attach_sram_clocks clk $::env(HQR_SRAM_LEAVES)

source $::env(HQR_SCRIPTS)/post_cts.tcl
