# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The M8 and M9 mesh carries the supply over the die. The top's own rows get
# rails and M5 straps as in the tile. From M5 up, every layer has straps of its
# own and each via joins two adjacent layers: a stack from M5 straight to M8
# leaves M6 and M7 pads as tall as the M8 strap (the deck's M6.W.2 allows 640
# nm) and V6 cuts 34 nm apart (V6.S.1-2-3 wants 45), as the drc of run top-7
# found over the whole die. The M6 and M7 straps are 0.288 um wide, the width
# of the technology's wide power vias between M5 and M6 and between M6 and M7.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
# M6 every 5.4 um and M7 every 4 um are sized from the tiles' and SRAMs'
# currents for the top's 1.5% of drop. With 10.8 and 16 um, run top-8 read
# 2.35% at sign-off, two thirds of it between the M8 straps and the tiles' pins.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 4.0 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 16.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut rows 80 nm apart, for the deck's 45 nm between V6 cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default cut arrays between M8 and M9 break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's M5 straps, its supply pins, join the top's M6 straps over it.
define_pdn_grid -name tiles -macro -cells hqr_node -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# The SRAMs' supply pins run across them on M4; M5 straps over each SRAM
# join them to the top's M6 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
