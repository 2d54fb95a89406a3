# SCAN CHAIN TAILS
# The top's chains run through the feeders on the south side, and the leaf-net
# tour ends wherever its last leaf net lies, while every scan_out port stands
# on the north edge. In run top-12, chain 36 ended in feeder 5, 670 um of wire
# from scan_out[36], and missed the functional mode's output budget by 59 ps
# at global route behind five repair buffers. Each chain's tail is turned
# round where that brings its last flop nearest the port (a 2-opt move on the
# open path), and the buffers that served the old tail are removed.
set block [ord::get_db_block]

proc hqr_tail_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc hqr_tail_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set turned {}
foreach chain $chains {
  lassign $chain domain index
  set port [$block findBTerm "scan_out\[$index\]"]
  set tour [lindex [lsearch -inline -index 1 $ordered $index] 2]

  # Port buffer and the single-fanout buffers behind it
  set port_buffer [hqr_tail_driver [$port getNet]]
  if {$port_buffer eq "" || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    continue
  }
  set repeaters {}
  set net [[$port_buffer findITerm A] getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [hqr_tail_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend repeaters $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[hqr_tail_driver $net] ne [lindex $tour end]} {
    error "scan_tail: chain $index does not end on its last flop"
  }

  # Best turn of the tail
  set target [$port_buffer getLocation]
  set places [lmap inst $tour {$inst getLocation}]
  set last [lindex $places end]
  set head_driver [hqr_tail_driver [[[lindex $tour 0] findITerm SI] getNet]]
  set start [expr {$head_driver ne "" ? [$head_driver getLocation] : [lindex $places 0]}]
  set best [expr {[llength $tour] - 1}]
  set gain 0
  for {set position 0} {$position < [llength $tour] - 1} {incr position} {
    set before [expr {$position == 0 ? $start : [lindex $places [expr {$position - 1}]]}]
    if {$sync ne "" && $position > 0 \
        && [regexp $sync [string map {\\ {}} [[lindex $tour [expr {$position - 1}]] getName]]]} {
      continue
    }
    set segment [lrange $tour $position end]
    if {$sync ne "" && [llength [lsearch -all -regexp [lmap inst $segment {string map {\\ {}} [$inst getName]}] $sync]]} {
      continue
    }
    set here [lindex $places $position]
    set change [expr {[hqr_tail_distance $before $last] + [hqr_tail_distance $here $target] \
      - [hqr_tail_distance $before $here] - [hqr_tail_distance $last $target]}]
    if {$change < $gain} {
      set gain $change
      set best $position
    }
  }
  set old_hop [hqr_tail_distance $last $target]
  set head_net [[[lindex $tour 0] findITerm SI] getNet]
  set tour [concat [lrange $tour 0 [expr {$best - 1}]] [lreverse [lrange $tour $best end]]]

  # Restitch and join the port buffer to the new last flop
  [$port_buffer findITerm A] disconnect
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  # The scan input's net is taken before the turn: a turn of the whole chain
  # puts the old last flop first (top-12 lost chains 32 and 33 that way).
  set net $head_net
  foreach inst $tour {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  [$port_buffer findITerm A] connect $net

  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan_tail: chain %d, last hop %.0f -> %.0f um, wire %+.0f um, %d repeaters removed" $index \
    [expr {$old_hop / double($dbu)}] [expr {[hqr_tail_distance [[lindex $tour end] getLocation] $target] / double($dbu)}] \
    [expr {$gain / double($dbu)}] [llength $repeaters]]
  lappend turned [list $domain $index $tour]
}

set ordered [lmap chain $ordered {
  set match [lsearch -inline -index 1 $turned [lindex $chain 1]]
  expr {$match ne "" ? $match : $chain}
}]
hqr_chain_report $::env(REPORTS_DIR)/scan_chains.json $ordered
estimate_parasitics -placement
