# SRAM CLOCK PINS ON THE REGISTER TREE
# The tree builder puts SRAMs on the macro tree with the tiles, which clocks
# them far from the registers that they talk to. Their clock pins are taken off
# the clock before the tree is built and hung on the nearest leaf of the
# register tree afterwards.
proc hqr_sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(HQR_SRAM_MASTERS) [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc hqr_detach_sram_clocks {pin} {
  set count 0
  foreach inst [hqr_sram_instances] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr count
    }
  }
  puts "sram_clock: $count SRAM clock pins taken off the clock"
}

proc hqr_attach_sram_clocks {pin leaf_pattern} {
  set block [ord::get_db_block]
  set leaves {}
  # A leaf is a net of the register tree that clocks at least one register.
  foreach net [$block getNets] {
    if {![string match $leaf_pattern [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {DFF*} [[[$iterm getInst] getMaster] getName]]} {
        set clocks_register 1
        break
      }
    }
    if {$clocks_register} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  if {![llength $leaves]} {
    error "sram_clock: no net matches $leaf_pattern"
  }
  set count 0
  foreach inst [hqr_sram_instances] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm connect [lindex $best 1]
    incr count
  }
  puts "sram_clock: $count SRAM clock pins hung on register tree leaves"
}
