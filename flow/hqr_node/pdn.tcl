# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Every rail reaches the M5 straps, which are the tile's supply pins where the
# top's via stacks land. The M4 straps run along the slices and tie the M5
# straps together. They are one track wide and sit midway between two rails,
# because any wider strap (the next legal width is 0.12 um) leaves no room for
# the rails' via stacks on either side of it.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M4 -width 0.024 -spacing 0.246 -pitch 2.7 -offset 2.553
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
