# SRAM CLOCK PINS ON THE REGISTER TREE
# The tree builder puts SRAMs on the macro tree with the tiles, which clocks
# them far from the registers that they talk to. Their clock pins are taken off
# the clock before the tree is built and hung on the register tree afterwards.
#
# An SRAM's clock pin loads 25 fF, as much as 40 register clock pins. Hung
# straight on the nearest leaf, it slowed that leaf and sat at the end of a
# wire of up to 38 um: in run top-8 feeder 7's SRAM was clocked 26 ps after
# the registers that write it, with 66 ps of clock slew at FF, and missed its
# 50 ps hold by 14 ps there. Each SRAM gets a buffer of its own beside its
# clock pin instead, fed from the net that drives the nearest leaf, so that it
# is clocked a little ahead of that leaf's registers.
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

proc hqr_attach_sram_clocks {pin leaf_pattern buffer_cell} {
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
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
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
    # A leaf that the tap drives itself is the feed: the balance's delay
    # buffers will stand in front of the tap.
    set leaf [lindex $best 1]
    set driver [[$leaf getFirstOutput] getInst]
    set feed [expr {[string match hqr_* [$driver getName]] ? $leaf : [[$driver findITerm A] getNet]}]

    # Buffer just outside the SRAM's edge at the pin, clear of its halo
    set box [$inst getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set name hqr_sram_clock_$count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
  }
  puts "sram_clock: $count SRAM clock pins on buffers of their own, fed beside register tree leaves"
}
