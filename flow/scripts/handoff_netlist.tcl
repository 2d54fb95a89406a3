read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)

# PHYSICAL CELLS
# Taps, fill and decaps have no signal pin and stay out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# NETLISTS
write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
