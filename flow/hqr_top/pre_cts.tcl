source $::env(HQR_SCRIPTS)/pre_cts.tcl

# The top's trunks cross the die on M6 and M7 (12 ohm/um).
set_wire_rc -clock -layer M7

# SRAM CLOCK PINS
source flow/hqr_top/sram_clock.tcl
hqr_detach_sram_clocks clk
