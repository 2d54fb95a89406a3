# CLOCK TRUNK
# The tree builder's own tree reached the tiles' clock pins 475 to 550 ps after
# clk (run top-4), which leaves nothing of the 600 ps limit for the tiles'
# 312 ps. The tiles are therefore clocked by a fixed trunk of large buffers: a
# root under the clk port, a repeater down the middle channel, then west and
# east along the store row one tile pitch a stage, to one leaf buffer in every
# other channel, which drives the two tiles beside it. Every tile pin is reached
# over the same number of buffers and about the same wire.
#
# The top's own sinks are split by position among four region taps, which sit
# beside the leaves on the same nets, with the clock gates on taps of their
# own: on a net with both, the builder cloned the tap 230 um away for its
# register tree. The tree builder then grows trees only under the taps, the
# clock gates and reg_clk's taps, and the clk taps are delayed to the tiles'
# register arrival after the tree (hqr_balance_taps).

proc hqr_trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc hqr_trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [hqr_trunk_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::hqr_trunk_cells $name
  return $output
}

proc hqr_build_trunk {clock_port buffer_cell tap_cell region} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::hqr_trunk_cells {}
  set clock [[$block findBTerm $clock_port] getNet]

  # Sinks of the clock before the trunk
  set tiles {}
  set sinks {}
  foreach iterm [$clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      lappend tiles [list [expr {double($x) / $dbu}] $iterm [$iterm getInst]]
    } else {
      lappend sinks $iterm
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  if {[llength $tiles] != 8} {
    error "trunk: [llength $tiles] hardened blocks on $clock_port, the trunk is drawn for 8"
  }

  # Channel centres and the store row
  set channels {}
  set bottom {}
  for {set index 0} {$index < 7} {incr index} {
    set left [[lindex $tiles $index 2] getBBox]
    set right [[lindex $tiles [expr {$index + 1}] 2] getBBox]
    lappend channels [expr {([$left xMax] + [$right xMin]) / 2.0 / $dbu}]
    lappend bottom [expr {double([$left yMin]) / $dbu}]
  }
  set spine_y [expr {[tcl::mathfunc::min {*}$bottom] - 4.0}]
  set port [[$block findBTerm $clock_port] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set root_y [expr {double([$core yMax]) / $dbu - 4.0}]
  set middle [lindex $channels 3]
  puts [format "trunk: port x %.1f, middle channel x %.1f, store row y %.1f um" $port_x $middle $spine_y]

  # Root, drop and centre
  # No buffer drives wire both ways: at each branch a pair of buffers stands
  # side by side, one for each direction. A single buffer that drove 150 um
  # each way left 350 ps of slew at the leaves (trial on run top-5's placement).
  set root [hqr_trunk_buffer hqr_trunk_root $buffer_cell $port_x $root_y $clock]
  set drop [hqr_trunk_buffer hqr_trunk_drop $buffer_cell $middle [expr {($root_y + $spine_y) / 2.0}] $root]
  set feeds {}
  foreach side {west east} step {-1 1} {
    set half [hqr_trunk_buffer hqr_trunk_${side}_0 $buffer_cell $middle $spine_y $drop]
    set x1 [lindex $channels [expr {3 + $step}]]
    set x2 [lindex $channels [expr {3 + 2 * $step}]]
    set one [hqr_trunk_buffer hqr_trunk_${side}_1 $buffer_cell $x1 $spine_y $half]
    lappend feeds [hqr_trunk_buffer hqr_trunk_${side}_2a $buffer_cell $x2 $spine_y $one]
    lappend feeds [hqr_trunk_buffer hqr_trunk_${side}_2b $buffer_cell $x2 $spine_y $one]
  }

  # Leaves: channels 0, 2, 4 and 6, two tiles each
  set feeds [list [lindex $feeds 0] [lindex $feeds 1] [lindex $feeds 3] [lindex $feeds 2]]
  set leaves {}
  foreach leaf {0 1 2 3} channel {0 2 4 6} {
    set x [lindex $channels $channel]
    set net [hqr_trunk_buffer hqr_trunk_leaf_$leaf $buffer_cell $x $spine_y [lindex $feeds $leaf]]
    foreach tile [list $channel [expr {$channel + 1}]] {
      set iterm [lindex $tiles $tile 1]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list $x [lindex $feeds $leaf]]
  }

  # Top sinks by region
  # A region is a square of the grid within the column of the nearest leaf,
  # with registers and clock gates apart. With one tap for each half column,
  # the builder cloned taps toward far clusters on long unbuffered wires, and
  # registers under one tap spread over up to 200 ps (trial on run top-6).
  set groups [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set column 0
    foreach leaf $leaves index {0 1 2 3} {
      if {abs($x - [lindex $leaf 0]) < abs($x - [lindex $leaves $column 0])} {
        set column $index
      }
    }
    set square [expr {int($x / $region)}]_[expr {int($y / $region)}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "clk"}]
    dict lappend groups [list $column $kind $square] [list $iterm $x $y]
  }

  # Taps at their sinks' centre
  # Each column has a buffer at its leaf that drives one feed buffer for each
  # of its regions, and each feed drives the wire to its tap. The builder moves
  # and clones a tree's driver toward its sinks, and a clone takes its input
  # from the driver's input net, so no clone can load the trunk.
  set taps {}
  set ::hqr_gate_taps {}
  set columns {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key column kind square
    lassign [lindex $leaves $column] x feed_net
    if {![dict exists $columns $column]} {
      dict set columns $column [hqr_trunk_buffer hqr_column_$column $tap_cell $x [expr {$spine_y - 1.0}] $feed_net]
    }
    set members [dict get $groups $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    set name hqr_${kind}_tap_${column}_$square
    set feed [hqr_trunk_buffer ${name}_feed $tap_cell $x [expr {$spine_y - 2.0}] [dict get $columns $column]]
    set tap_x [expr {$sum_x / $count}]
    set tap_y [expr {$sum_y / $count}]
    # A feed over 120 um gets a repeater halfway. The north band's taps lie
    # about 230 um from the store row, and the delay buffers at two of them
    # saw 322 and 330 ps of slew (run top-9, global route).
    if {abs($tap_x - $x) + abs($tap_y - $spine_y) > 120.0} {
      set feed [hqr_trunk_buffer ${name}_repeat $tap_cell [expr {($x + $tap_x) / 2.0}] \
        [expr {($spine_y + $tap_y) / 2.0}] $feed]
    }
    set tap [hqr_trunk_buffer $name $tap_cell $tap_x $tap_y $feed]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap
    }
    puts [format "trunk: %d sinks on %s at (%.1f, %.1f)" $count [$tap getName] $tap_x $tap_y]
    if {$kind eq "gate"} {
      lappend ::hqr_gate_taps [$tap getName]
    } else {
      lappend taps [$tap getName]
    }
  }

  # Supplies first: global_connect leaves dont_touch cells alone, and run
  # top-7's 14 trunk buffers reached sign-off with their supply pins on no net.
  global_connect

  # The trunk proper is kept from repair. Taps and feeds stay free, since the
  # balance inserts its delay buffers in front of them.
  foreach name $::hqr_trunk_cells {
    if {[string match hqr_trunk_* $name]} {
      set_dont_touch [get_cells $name]
    }
  }
  return $taps
}

# REGISTER PORT CLOCK
# reg_clk clocks only the register port, whose registers stand in one row
# along the north edge, beside their pins (x 18 to 608 um and 3.6 um high in
# run top-8). The builder's H-tree over that strip left its leaf buffers at the
# branch points, and one leaf drove 225 um of wire out to a lone register: 197
# ps of clock slew at TT. The row is cut instead into segments, each with a tap
# at its sinks' centre, and the taps hang on a chain of repeaters along the
# row, one every reach each way from a root under the port.
proc hqr_build_row_clock {clock_port buffer_cell segment reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock [[$block findBTerm $clock_port] getNet]
  set port [[$block findBTerm $clock_port] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]

  # Sinks by segment
  set groups [dict create]
  set sum_y 0.0
  foreach iterm [$clock getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    dict lappend groups [expr {int($x / $segment)}] [list $iterm $x $y]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [$clock getITerms]]
  if {!$count} {
    error "trunk: $clock_port has no sinks"
  }
  set row_y [expr {$sum_y / $count}]
  set root [hqr_trunk_buffer hqr_${clock_port}_root $buffer_cell $port_x $row_y $clock]
  set chain_cells [list hqr_${clock_port}_root]

  # Taps, and the repeaters up to each
  set chain [dict create]
  set taps {}
  foreach key [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set side [expr {$x < $port_x ? "west" : "east"}]
    set step [expr {$x < $port_x ? -1 : 1}]
    set feed $root
    for {set stage 1} {$stage <= int(abs($x - $port_x) / $reach)} {incr stage} {
      set name hqr_${clock_port}_${side}_$stage
      if {![dict exists $chain $name]} {
        dict set chain $name [hqr_trunk_buffer $name $buffer_cell [expr {$port_x + $step * $stage * $reach}] $row_y $feed]
        lappend chain_cells $name
      }
      set feed [dict get $chain $name]
    }
    set tap [hqr_trunk_buffer hqr_${clock_port}_tap_$key $buffer_cell $x $y $feed]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap
    }
    puts [format "trunk: %d sinks on %s at (%.1f, %.1f)" [llength $members] [$tap getName] $x $y]
    lappend taps [$tap getName]
  }

  global_connect
  foreach name $chain_cells {
    set_dont_touch [get_cells $name]
  }
  return $taps
}

# Nets the tree builder grows: the taps and every clock gate's output. The
# builder splits its net list at spaces, and a hierarchical name with escaped
# brackets comes to it in braces, so the gates' nets are renamed first.
proc hqr_tree_nets {taps} {
  set block [ord::get_db_block]
  set nets [concat $taps $::hqr_gate_taps]
  set index 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      $net rename hqr_gated_clock_$index
      lappend nets [$net getName]
      incr index
    }
  }
  return $nets
}

# TAP BALANCE
# Registers under one tap, through buffers, inverters and clock gates.
proc hqr_tap_registers {tap_net} {
  set found {}
  set nets [list $tap_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match {*DF*} $master]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Delay buffers in front of each tap, all at the tap, as many as bring its
# registers' mean arrival nearest the target; one more if it is still short
# by over half a buffer. The delay of a buffer is measured as we go.
proc hqr_tap_mean {block tap_net} {
  set pins [hqr_tap_registers [$block findNet $tap_net]]
  if {![llength $pins]} {
    error "balance_taps: no registers under $tap_net"
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "balance_taps: %s %d registers %.1f to %.1f ps, mean %.1f" $tap_net [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [hqr_mean $arrivals]]
  return [hqr_mean $arrivals]
}

proc hqr_delay_tap {block tap_net count buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set tap [[[$block findNet $tap_net] getFirstOutput] getInst]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$tap findITerm A] getNet]
    lassign [$tap getLocation] x y
    set name hqr_tap_delay_[incr ::hqr_delay_count]
    set made [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$input getName]] \
      -load_pins [get_pins [$tap getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set tap [sta::sta_to_db_inst [get_cells $made]]
    foreach iterm [$tap getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
}

proc hqr_balance_taps {taps target buffer_cell max_buffers} {
  set block [ord::get_db_block]
  set ::hqr_delay_count 0
  set step 25.0
  set added 0
  foreach tap_net $taps {
    set mean [hqr_tap_mean $block $tap_net]
    set count [expr {min($max_buffers, max(0, int(floor(($target - $mean) / $step + 0.5))))}]
    if {!$count} {
      continue
    }
    hqr_delay_tap $block $tap_net $count $buffer_cell
    estimate_parasitics -placement
    set now [hqr_tap_mean $block $tap_net]
    set step [expr {max(5.0, ($now - $mean) / $count)}]
    incr added $count
    if {$now + $step / 2 < $target && $count < $max_buffers} {
      hqr_delay_tap $block $tap_net 1 $buffer_cell
      estimate_parasitics -placement
      hqr_tap_mean $block $tap_net
      incr added
    }
  }
  puts [format "balance_taps: %d delay buffers on %d taps, %.1f ps a buffer, target %.1f ps" $added [llength $taps] $step $target]
}

# TRUNK WIRES
# On run top-7 the routed trunk reached the east tiles' clock pins 50 ps after
# the west ones, although both halves are drawn alike: the east branches'
# wires lay beside other nets at the least spacing and took 26.7 fF of
# coupling where the west took 9.4 fF. The trunk, its columns, feeds, taps and
# delay buffers' nets are therefore routed with one free track on each side
# from M4 up (widths stay at the minimum, since the deck forbids M6 and M7
# wires of twice the minimum width). The region trees below the taps are the
# builder's, with its own rule.
proc hqr_trunk_ndr {} {
  create_ndr -name hqr_trunk_ndr \
    -spacing {M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.096 M7 0.096} \
    -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match hqr_* $name] && ![string match hqr_gated_clock_* $name]} {
      assign_ndr -ndr hqr_trunk_ndr -net $name
      incr count
    }
  }
  puts "trunk: spacing rule on $count clock nets"
}
