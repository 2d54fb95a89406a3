# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um; the tree is routed on
# M4 and M5 (19 ohm/um), which the tree builder must see to size its buffers.
set_wire_rc -clock -layer M5
