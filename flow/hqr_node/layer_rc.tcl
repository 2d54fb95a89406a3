# SIGNAL WIRES
# The platform's layer values, scaled on the signal layers to the tile's own
# extraction. On run node-4, nets of 3 to 30 fF came out of sign-off's
# extraction with 5% more capacitance and 4% less resistance than the flow's
# global-route estimate (flow/scripts/rc_compare.py), and the worst paths' data
# delays were 20 to 45 ps longer, so the flow read +0.24 ps where sign-off
# read -40.1 ps.
source $::env(PLATFORM_DIR)/setRC.tcl

set resistance_scale 0.96
set capacitance_scale 1.05
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
      -capacitance [expr {$capacitance * $capacitance_scale}]
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance [expr {$resistance * $resistance_scale}] \
      -capacitance [expr {$capacitance * $capacitance_scale}]
  }
}
close $platform
