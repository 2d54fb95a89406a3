# GATED AND FREE BRANCHES
# The tree builder balances the clock gates' branches against the free register
# tree coarsely: on the tile (run node-3) the registers behind the 160 gates
# arrived 303 to 344 ps after the edge and the free registers 276 to 303 ps,
# 67 ps of skew at the registers. Buffers are put in front of the free tree's
# root, one at a time at its location, while the spread over all registers
# falls. Clock gates' own pins are not registers and are not balanced.
proc hqr_clock_groups {} {
  set behind {}
  foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } else {
          dict set behind [$inst getName] 1
        }
      }
    }
  }
  set gated {}
  set free {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $behind [$inst getName]]} {
      lappend gated $arrival
    } else {
      dict set free [$inst getName] $arrival
    }
  }
  return [list $gated $free]
}

proc hqr_spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The free tree's root: the first buffer on the way from a free register up to
# the clock port.
proc hqr_free_root {free clock_net} {
  set block [ord::get_db_block]
  set inst [$block findInst [lindex [dict keys $free] 0]]
  set root ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
    if {[$net getName] eq $clock_net} {
      return [list $inst $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

proc hqr_balance_clock {clock_net buffer_cell max_buffers} {
  lassign [hqr_clock_groups] gated free
  if {![llength $gated] || ![dict size $free]} {
    puts "balance_clock: no gated and free registers to balance"
    return
  }
  lassign [hqr_free_root $free $clock_net] root net
  if {$root eq ""} {
    puts "balance_clock: the free tree's root was not found; nothing inserted"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A buffer's delay before the first is measured.
  set step 15.0
  for {set count 1} {$count <= $max_buffers} {incr count} {
    set free_values [dict values $free]
    set gmin [tcl::mathfunc::min {*}$gated]
    set gmax [tcl::mathfunc::max {*}$gated]
    set fmin [tcl::mathfunc::min {*}$free_values]
    set fmax [tcl::mathfunc::max {*}$free_values]
    set spread [expr {max($gmax, $fmax) - min($gmin, $fmin)}]
    set predicted [expr {max($gmax, $fmax + $step) - min($gmin, $fmin + $step)}]
    puts [format "balance_clock: gated %.1f to %.1f, free %.1f to %.1f, spread %.1f ps, next buffer %.1f ps" \
      $gmin $gmax $fmin $fmax $spread $predicted]
    if {$predicted >= $spread - 1.0} {
      break
    }
    lassign [$root getLocation] x y
    set name hqr_clock_balance_$count
    set made [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    puts "balance_clock: inserted $made"
    set new [$block findInst $name]
    if {$new eq "NULL"} {
      set new [sta::sta_to_db_inst [get_cells $made]]
    }
    foreach iterm [$new getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    estimate_parasitics -placement
    set before [expr {[tcl::mathfunc::max {*}$free_values] + [tcl::mathfunc::min {*}$free_values]}]
    set last_free $free
    lassign [hqr_clock_groups] gated free
    set free_values [dict values $free]

    # The step is only predicted. A buffer that widens the spread is taken out
    # again (run node-6: a 25 ps step took it from 33.3 to 43.6 ps).
    set reached [expr {max($gmax, [tcl::mathfunc::max {*}$free_values]) - min($gmin, [tcl::mathfunc::min {*}$free_values])}]
    if {$reached > $spread} {
      set input [[$new findITerm A] getNet]
      set output [[$new findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $new} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $new
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      set free $last_free
      puts [format "balance_clock: removed %s again, it gave a spread of %.1f ps" $name $reached]
      break
    }
    set step [expr {([tcl::mathfunc::max {*}$free_values] + [tcl::mathfunc::min {*}$free_values] - $before) / 2.0}]
    set root $new
    set net [[$new findITerm A] getNet]
  }
}
