# Applies a VT ECO's swaps (HQR_ECO_SWAPS: instance, old master, new master a
# line) to the routed database HQR_ECO_BASE/6_final.odb by odb alone, and
# writes RESULTS_DIR/6_1_fill.odb. No router runs, so every wire stays; a swap
# between masters of another footprint or pin set, a missing instance or
# master, or a net that loses its wire stops the script with an error.
read_db $::env(HQR_ECO_BASE)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set in [open $::env(HQR_ECO_SWAPS)]
set lines [split [string trim [read $in]] "\n"]
close $in
set count 0
set nets {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  # Names keep their escaped brackets, as odb gives them, so the line is not
  # read as a Tcl list.
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> name old new]} {
    error "eco_apply: cannot parse '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "eco_apply: no master $new"
  }
  set from [$inst getMaster]
  if {[$from getWidth] != [$master getWidth] || [$from getHeight] != [$master getHeight] \
      || [pin_shapes $from] ne [pin_shapes $master]} {
    error "eco_apply: $old and $new differ in footprint or pin shapes"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] [expr {[$net getWire] ne "NULL"}]
    }
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: swapMaster failed on $name"
  }
  incr count
}
dict for {name had_wire} $nets {
  if {$had_wire && [[$block findNet $name] getWire] eq "NULL"} {
    error "eco_apply: net $name lost its wire"
  }
}
puts "eco_apply: $count swaps applied, [dict size $nets] nets of swapped cells keep their wires"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
