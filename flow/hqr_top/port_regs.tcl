# PORT REGISTERS AT THEIR PINS
# A top port that reaches one register (an input into its D, or an output from
# its Q or QN, possibly through one inverter) has that register placed beside
# its pin and held FIRM through global placement; global_place.tcl frees them.
# In run top-2 the placer left refl_rsp_valid's and rows_tready's registers
# hundreds of um from their pins (-185 and -79 ps).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set held $::env(OBJECTS_DIR)/port_regs.txt

proc hqr_is_flop {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]]
}
# Scan flops (SDFH) keep their D pin name; buffers and inverters pass through.
proc hqr_is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
}
proc hqr_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $name] || [string match {INV*} $name]}]
}
proc hqr_signal_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}
# The register behind a port's net, through at most two repeaters, or "".
# An input must reach only that register's D.
proc hqr_port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return ""
  }
  for {set hop 0} {$hop < 3} {incr hop} {
    set iterms [hqr_signal_iterms $net]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] != 1} {
        return ""
      }
      set iterm [lindex $iterms 0]
      set inst [$iterm getInst]
      if {[hqr_is_register $inst]} {
        return [expr {[[$iterm getMTerm] getName] eq "D" ? $inst : ""}]
      }
      if {![hqr_is_repeater $inst]} {
        return ""
      }
      set net [[$inst findITerm Y] getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      # Other loads (a scan input, logic that reads the port) may share the net.
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[hqr_is_register $inst]} {
        return $inst
      }
      if {![hqr_is_repeater $inst]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Rows by their lower edge, and what is taken on each.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc hqr_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

set out [open $held w]
set count 0
set seen {}
foreach bterm [$block getBTerms] {
  set inst [hqr_port_register $bterm]
  if {$inst eq "" || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set px [expr {max([$core xMin], min([$core xMax], $px))}]
  set py [expr {max([$core yMin], min([$core yMax], $py))}]
  set width [[$inst getMaster] getWidth]
  # The nearest free place, searched row by row outwards from the pin.
  set best ""
  foreach y $row_ys {
    lassign [dict get $rows $y] x_min x_max site orient
    set dy [expr {abs($y - $py)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set start [expr {$x_min + (($px - $x_min) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {(($step + 1) / 2) * $site * ($step % 2 ? 1 : -1)}]
      set x [expr {$start + $offset}]
      if {$x < $x_min || $x + $width > $x_max} {
        continue
      }
      if {[hqr_free $taken $y $x [expr {$x + $width}]]} {
        set cost [expr {$dy + abs($x - $px)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  puts $out [$inst getName]
  incr count
}
close $out
puts "port_regs: $count port registers held beside their pins"
