# SCAN ORDER BY LEAF CLOCK NET
# The chains were stitched by location before the tree existed, so many hops
# join flops on different leaf nets and hold repair buffers their skew on SI.
# Each chain keeps its flops, ports and length and is reordered here to run
# through the flops of one leaf net at a time.
set started [clock milliseconds]
set block [ord::get_db_block]

# CHAINS AS STITCHED
# SI pins and output ports that a net reaches, and the buffers on the way.
proc hqr_scan_reach {net} {
  set pins {}
  set ports {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend pins $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return [list $pins $ports $buffers]
}

set flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set chains {}
set scan_buffers {}
foreach {domain first count} $::env(HQR_SCAN_CHAINS) {
  for {set index $first} {$index < $first + $count} {incr index} {
    set scan_out "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set head NULL
    while {1} {
      lassign [hqr_scan_reach $net] pins ports buffers
      foreach buffer $buffers {
        dict set scan_buffers $buffer 1
      }
      if {$scan_out in $ports} {
        break
      }
      if {[llength $pins] != 1 || [llength $order] > $flops} {
        error "chain $index: [llength $pins] scan inputs after [llength $order] flops"
      }
      set si [lindex $pins 0]
      if {$head eq "NULL"} {
        set head [$si getNet]
      }
      set inst [$si getInst]
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {![llength $order]} {
      error "chain $index holds no flops"
    }

    # The part of the path to scan_out that serves the port alone moves to the
    # new last flop; a buffer shared with the old last flop's loads stays.
    set tail [$block findBTerm $scan_out]
    set net [$tail getNet]
    while {[llength [$net getBTerms]] + [llength [$net getITerms]] == 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set tail [$driver findITerm A]
      set net [$tail getNet]
    }
    lappend chains [list $domain $index $order $head $tail]
  }
}

# HOPS
proc hqr_hops {order} {
  set shared 0
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr shared
    }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $shared $length]
}

# CHAIN REPORT
proc hqr_chain_report {path chains} {
  set report [open $path w]
  puts $report "\{\"chains\": \["
  set separator ""
  foreach chain $chains {
    lassign $chain domain index order
    set length [llength $order]
    puts -nonewline $report "$separator \{\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"clock\": \"$domain\", \"length\": $length, \"inverting\": [expr {$length % 2}], \"cells\": \["
    puts -nonewline $report [join [lmap inst $order {format "\"%s\"" [string map {\\ \\\\} [$inst getName]]}] ", "]
    puts -nonewline $report "\]\}"
    set separator ",\n"
  }
  puts $report "\n\]\}"
  close $report
}

# The placement's order, which 3_place.odb keeps after this report is rewritten.
hqr_chain_report $::env(REPORTS_DIR)/scan_chains_place.json $chains

# ORDER BY LEAF NET
# Greedy tour: from the end of the chain so far, the leaf net with the nearest
# flop comes next, and its flops follow by nearest neighbour. On node-4's tree
# this shortened the scan wire by 2%, where a serpentine of the leaf nets
# lengthened it by 6%.
proc hqr_nearest {insts x y} {
  set best ""
  set distance inf
  foreach inst $insts {
    lassign [dict get $::hqr_place $inst] x1 y1
    set here [expr {abs($x1 - $x) + abs($y1 - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $inst
    }
  }
  return [list $best $distance]
}

# A synchroniser's second stage follows its first stage, as in the stitched
# chain, so it leaves the tour and goes back in after it.
set sync ""
if {[info exists ::env(HQR_SCAN_SYNC)]} {
  set sync $::env(HQR_SCAN_SYNC)
}

set dbu [$block getDbUnitsPerMicron]
set hqr_place {}
set ordered {}
set total_before {0 0}
set total_after {0 0}
foreach chain $chains {
  lassign $chain domain index order head tail
  set second_stage {}
  if {$sync ne ""} {
    foreach inst [lrange $order 0 end-1] next [lrange $order 1 end] {
      if {[regexp $sync [string map {\\ {}} [$inst getName]]]} {
        dict set second_stage $inst $next
      }
    }
  }
  set following [dict values $second_stage]

  set groups {}
  foreach inst $order {
    dict set ::hqr_place $inst [$inst getLocation]
    if {$inst ni $following} {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
  }

  set start [lindex $order 0]
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [$iterm getInst]
    }
  }
  lassign [$start getLocation] x y
  set tour {}
  while {[dict size $groups]} {
    set best ""
    set distance inf
    dict for {leaf insts} $groups {
      lassign [hqr_nearest $insts $x $y] inst here
      if {$here < $distance} {
        set distance $here
        set best $leaf
      }
    }
    set insts [dict get $groups $best]
    dict unset groups $best
    while {[llength $insts]} {
      set inst [lindex [hqr_nearest $insts $x $y] 0]
      set insts [lsearch -all -inline -exact -not $insts $inst]
      lappend tour $inst
      while {[dict exists $second_stage [lindex $tour end]]} {
        lappend tour [dict get $second_stage [lindex $tour end]]
      }
      lassign [dict get $::hqr_place [lindex $tour end]] x y
    }
  }
  if {[llength $tour] != [llength $order]} {
    error "chain $index: [llength $tour] flops reordered of [llength $order]"
  }

  # RESTITCH
  set net $head
  foreach inst $tour {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }

  set before [hqr_hops $order]
  set after [hqr_hops $tour]
  set total_before [lmap sum $total_before value $before {expr {$sum + $value}}]
  set total_after [lmap sum $total_after value $after {expr {$sum + $value}}]
  puts [format "scan_order: chain %d (%s), %d flops on %d leaf nets: %d -> %d of %d hops on one leaf net, wire %.0f -> %.0f um" \
    $index $domain [llength $tour] [llength [lsort -unique [lmap inst $tour {[$inst findITerm CLK] getNet}]]] \
    [lindex $before 0] [lindex $after 0] [expr {[llength $tour] - 1}] \
    [expr {[lindex $before 1] / double($dbu)}] [expr {[lindex $after 1] / double($dbu)}]]
  lappend ordered [list $domain $index $tour]
}

# UNUSED SCAN BUFFERS
# Buffers that placement put on the old hops now drive nothing.
set removed 0
set progress 1
while {$progress} {
  set progress 0
  foreach buffer [dict keys $scan_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict unset scan_buffers $buffer
      incr removed
      set progress 1
    }
  }
}
estimate_parasitics -placement

hqr_chain_report $::env(REPORTS_DIR)/scan_chains.json $ordered
puts [format "scan_order: %d -> %d hops on one leaf net, wire %.0f -> %.0f um (%+.1f%%), %d buffers removed, %.1f s" \
  [lindex $total_before 0] [lindex $total_after 0] \
  [expr {[lindex $total_before 1] / double($dbu)}] [expr {[lindex $total_after 1] / double($dbu)}] \
  [expr {100.0 * ([lindex $total_after 1] - [lindex $total_before 1]) / max(1, [lindex $total_before 1])}] \
  $removed [expr {([clock milliseconds] - $started) / 1000.0}]]
