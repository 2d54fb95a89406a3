# FAR CLOCK GATE CLONES
# Placement's timing repair clones clock gates, and post_cts.tcl hangs each
# clone on its original's leaf net. A clone that stands farther than
# HQR_ECO_GATE_REACH um from that net's driver takes instead the clk leaf net
# within reach whose driver's clock arrives first. In top-13 one clone stood
# 280 um from its leaf buffer: 349 ps of slew at its clock pin, and its one
# register, a port register, 67 ps after the port registers' mean.
set gate_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_reach [expr {$::env(HQR_ECO_GATE_REACH) * $gate_dbu}]

proc hqr_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc hqr_gate_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Leaf nets of the clk register and gate taps, with their drivers
set gate_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^clknet_.*hqr_(clk|gate)_tap_} [$net getName]]} {
    continue
  }
  set driver [hqr_gate_driver $net]
  if {$driver ne ""} {
    lappend gate_leaves [list $net [$driver getInst] [$driver getMTerm]]
  }
}

set gate_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set old_driver [hqr_gate_driver $old_net]
  if {$old_driver eq ""} {
    continue
  }
  set distance [hqr_gate_distance $inst [$old_driver getInst]]
  if {$distance <= $gate_reach} {
    continue
  }

  set best ""
  set best_arrival ""
  foreach leaf $gate_leaves {
    lassign $leaf net driver mterm
    if {$net eq $old_net || [hqr_gate_distance $inst $driver] > $gate_reach} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$driver getName]]/[$mterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts [format "eco_gate_clones: %s kept on %s (%.0f um), no clk leaf within reach" [$inst getName] \
      [$old_net getName] [expr {double($distance) / $gate_dbu}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr gate_moved
  puts [format "eco_gate_clones: %s from %s (%.0f um) to %s, leaf arrival %.1f ps" [$inst getName] \
    [$old_net getName] [expr {double($distance) / $gate_dbu}] [$best getName] $best_arrival]
}
puts "eco_gate_clones: $gate_moved clones moved"
