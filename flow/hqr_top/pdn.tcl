# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The M8 and M9 mesh carries the supply over the die. The top's own rows get
# rails and M5 straps as in the tile, with via stacks from M5 to M8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 16.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
# pdngen's default cut arrays between M8 and M9 break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Via stacks land on the tile's M5 straps, its supply pins.
define_pdn_grid -name tiles -macro -cells hqr_node -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8}

# SRAMS
# The SRAMs' supply pins run across them on M4; M5 straps over each SRAM
# join them to the mesh.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8}
