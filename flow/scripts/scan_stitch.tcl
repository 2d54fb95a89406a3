# ROUGH PLACEMENT
# Pins are placed in the floorplan, so ORFS skipped this placement. The chains
# are ordered by location, so place the cells once without the pins.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK DOMAINS
proc hqr_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [hqr_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend domains $port $inst
}

# ORDER BY LOCATION
# Each chain takes a vertical strip of the die with an equal share of the
# flops and runs through it in a serpentine of horizontal bands, from the
# edge of its scan input pin, so that the chain's head sits by that pin.
proc hqr_serpentine {insts band from_top} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$from_top} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# HQR_SCAN_CHAINS gives each clock domain's first scan port and number of
# chains, for example "clk 0 4".
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(5.0 * $dbu)}]
set chains {}
foreach {domain first count} $::env(HQR_SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    error "no scan flops in clock domain $domain"
  }
  set insts [dict get $domains $domain]
  set byX [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
  set total [llength $byX]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$total * $chain / $count}]
    set to [expr {$total * ($chain + 1) / $count - 1}]
    set pin [[$block findBTerm "scan_in\[[expr {$first + $chain}]\]"] getBBox]
    set from_top [expr {[$pin yMin] > [[$block getDieArea] yMax] / 2}]
    set order [hqr_serpentine [lrange $byX $from $to] $band $from_top]
    lappend chains [list $domain [expr {$first + $chain}] $order]
  }
  dict unset domains $domain
}
if {[dict size $domains]} {
  error "scan flops in domains without chains: [dict keys $domains]"
}

# SYNCHRONISERS
# A synchroniser's first stage (HQR_SCAN_SYNC) must feed only its second
# stage, so that stage follows it in the chain and the chain never ends on it.
proc hqr_next_stage {inst} {
  # The second stage's D may come through the synchronous reset's gate, so the
  # search passes up to three combinational cells.
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "no second stage after [$inst getName]"
}

if {[info exists ::env(HQR_SCAN_SYNC)] && $::env(HQR_SCAN_SYNC) ne ""} {
  foreach inst [$block getInsts] {
    if {![regexp $::env(HQR_SCAN_SYNC) [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set second [hqr_next_stage $inst]
    set chains [lmap chain $chains {
      lassign $chain domain index order
      set order [lsearch -all -inline -exact -not $order $second]
      set at [lsearch -exact $order $inst]
      if {$at >= 0} {
        set order [linsert $order [expr {$at + 1}] $second]
      }
      list $domain $index $order
    }]
  }
}

# STITCH
proc hqr_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.json w]
puts $report "\{\"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain domain index order
  set scan_in [hqr_port_net $block "scan_in\[$index\]"]
  set scan_out [hqr_port_net $block "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low; the tie cell goes with its net.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }

  set length [llength $order]
  puts "scan_stitch: chain $index ($domain) has $length flops, inverting [expr {$length % 2}]"
  puts -nonewline $report "$separator \{\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"clock\": \"$domain\", \"length\": $length, \"inverting\": [expr {$length % 2}], \"cells\": \["
  puts -nonewline $report [join [lmap inst $order {format "\"%s\"" [string map {\\ \\\\} [$inst getName]]}] ", "]
  puts -nonewline $report "\]\}"
  set separator ",\n"
}
puts $report "\n\]\}"
close $report
