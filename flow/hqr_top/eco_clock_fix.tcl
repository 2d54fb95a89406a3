# CLOCK FIXES (top ECO)
# Two clock repairs on the routed top, made where the gate clone step runs
# (flow/hqr_top/eco.tcl), so that the netlist snapshot is already taken and the
# changed nets are routed again with the rest of the ECO's changes.
#
# Gate balance chains. balance_top.tcl puts buffers in front of a clock gate's
# clock pin, counted at 15 ps each on the placed top. Routed, each BUFx4 of
# such a chain takes 25 to 28 ps at SS, and the clones that drive one register
# straight from the gate got the longest chains: on top-14's final database
# the clones of feeder 1's and feeder 3's entry 4 gates had 8 and 6 buffers,
# and their registers, both port registers, read 603.6 and 596.3 ps at SS,
# where the top's clk registers average 531.5 ps (sign-off's port skew, at
# most 50 ps from the port registers' mean, failed by 22.8 ps). For each gate
# with such a chain, the buffers nearest its clock pin are taken out, as many
# as bring its registers' mean arrival nearest the mean of all the top's clk
# registers, at the chain's own delay per buffer.
#
# Clock leaf nets. A leaf net whose sinks read more than HQR_ECO_CLOCK_SLEW_PS
# of transition gets a copy of its driver beside those sinks, fed from the
# driver's own input net, and the sinks move to it. On top-14's final database
# four of feeder 0's rows_data registers, 50 to 60 um south of their leaf
# buffer, read 68.7 ps at SS and 64.6 ps at TT (sign-off's clock pin slew, at
# most 60 ps at TT; the ECO times SS and FF only, and SS reads about 6% above
# TT there).

proc hqr_fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc hqr_fix_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc hqr_fix_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc hqr_fix_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own registers and clock gates behind a gate's GCLK,
# through buffers.
proc hqr_fix_gate_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[hqr_fix_driver_of $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc hqr_fix_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_clock_fix: [$inst getName] has no output"
}

# Plans first, from the timing as loaded, then edits: arrivals are read only
# before any net changes.
proc hqr_fix_plan_chains {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "eco_clock_fix: no clk register"
  }
  set target [hqr_fix_mean $arrivals]
  puts [format "eco_clock_fix: %d clk registers, mean arrival %.1f ps" [llength $arrivals] $target]

  set plan {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # The chain, from the clock pin back to its first buffer
    set chain {}
    set pin [$inst findITerm CLK]
    while {1} {
      set driver [hqr_fix_driver [$pin getNet]]
      if {$driver eq "" || ![string match hqr_gate_balance_* [[$driver getInst] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set pin [hqr_fix_input [$driver getInst]]
    }
    if {![llength $chain]} {
      continue
    }
    set sinks [hqr_fix_gate_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    set mean [hqr_fix_mean [lmap iterm $sinks {get_property [hqr_fix_pin $iterm] arrival_max_rise}]]
    set step [expr {([get_property [hqr_fix_pin [$inst findITerm CLK]] arrival_max_rise] - \
      [get_property [hqr_fix_pin $pin] arrival_max_rise]) / double([llength $chain])}]
    set count [expr {min([llength $chain], int(floor(($mean - $target) / $step + 0.5)))}]
    if {$count <= 0} {
      continue
    }
    lappend plan [lrange $chain 0 [expr {$count - 1}]]
    puts [format "eco_clock_fix: %s: %d of %d chain buffers out (%.1f ps each), its %d registers from %.1f to about %.1f ps" \
      [$inst getName] $count [llength $chain] $step [llength $sinks] $mean [expr {$mean - $count * $step}]]
  }
  return $plan
}

proc hqr_fix_plan_leaves {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
  return $over
}

proc hqr_fix_remove_chains {plan} {
  set removed 0
  foreach buffers $plan {
    foreach buffer $buffers {
      set in_net [[hqr_fix_input $buffer] getNet]
      set out_net [[hqr_fix_driver_of $buffer] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  puts "eco_clock_fix: $removed gate balance buffers removed"
}

proc hqr_fix_copy_leaves {over limit} {
  set block [ord::get_db_block]
  set copies 0
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set driver [hqr_fix_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      error "eco_clock_fix: $name has no cell driver to copy"
    }
    set original [$driver getInst]
    set feed [hqr_fix_input $original]
    if {$feed eq ""} {
      error "eco_clock_fix: $name's driver has no input net"
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set copy_name hqr_leaf_copy_$copies
    set copy [odb::dbInst_create $block [$original getMaster] $copy_name]
    $copy setLocation [expr {round([hqr_fix_mean $xs])}] [expr {round([hqr_fix_mean $ys])}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$feed getMTerm] getName]] connect [$feed getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    puts [format "eco_clock_fix: %s: %d sinks over %.1f ps move to %s (%s)" $name [llength $iterms] $limit \
      $copy_name [[$original getMaster] getName]]
  }
  puts "eco_clock_fix: $copies leaf drivers copied"
}

set hqr_fix_chains [hqr_fix_plan_chains]
set hqr_fix_leaves [hqr_fix_plan_leaves $::env(HQR_ECO_CLOCK_SLEW_PS)]
hqr_fix_remove_chains $hqr_fix_chains
hqr_fix_copy_leaves $hqr_fix_leaves $::env(HQR_ECO_CLOCK_SLEW_PS)
