#!/bin/sh
# \
exec "$(dirname "$0")/launch.sh" sta 3600 "$0" "$@"

set check_name clock_tree
source [file dirname [info script]]/common.tcl
set usage "signoff/checks/clock_tree.tcl --top build/signoff/hqr_top --block build/signoff/hqr_node --mode func --sdc constraints/hqr_top/func.sdc --corner SS --clock clk"
set options [check_options {top block mode sdc corner clock} $usage]

set top_insertion_limit 600
set block_insertion_limit 350
set block_skew_limit 80
set top_skew_limit 100

# CLOCK PATH SLEW LIMITS
# Each set_max_transition -clock_path of the SDC is kept as {value clocks
# edges}, with no clocks where it names the design.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set edges [lsearch -all -inline -regexp $args {^-(rise|fall)$}]
    set clocks {}
    foreach object [lrange $words 1 end] {
      foreach clock [get_clocks -quiet $object] {
        lappend clocks [get_name $clock]
      }
    }
    lappend ::clock_path_limits [list [lindex $words 0] $clocks [expr {[llength $edges] ? [string map {- {}} $edges] : {rise fall}}]]
  }
  sdc_set_max_transition {*}$args
}

set copies [load_flat_design $options]
set clock_name [dict get $options clock]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  check_fail "the SDC makes no clock $clock_name"
}

# ARRIVALS
# A register's latency is taken midway between its early and late arrival,
# which takes the OCV derates out again.
set edge_time [[sta::find_clock $clock_name] time rise]
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - $::edge_time}]
}

# SRAM clock pins count as registers here, and are also shown apart.
set registers {}
set macros {}
foreach pin [all_registers -clock_pins -clock $clock] {
  dict set registers [get_full_name $pin] [latency $pin]
  if {![string match *_ASAP7_75t_* [get_property [sta::Pin_instance $pin] ref_name]]} {
    lappend macros [get_full_name $pin]
  }
}
if {![dict size $registers]} {
  check_fail "$clock_name reaches no register"
}

# CLOCK NETWORK
# Walks the clock from its port through buffers and gates to the last pins
# that carry it, and keeps the worst slew of each.
set slews {}
set leaves {}
set queue [list [sta::get_port_pin [get_ports $clock_name]]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set pin [lindex $queue $index]
  set name [get_full_name $pin]
  if {[dict exists $slews $name]} {
    continue
  }
  dict set slews $name [list \
    [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_min_rise])}] \
    [expr {max([get_property $pin slew_max_fall], [get_property $pin slew_min_fall])}]]
  set next 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
        lappend queue [$edge to_pin]
        incr next
      }
    }
    $edges finish
  }
  if {!$next} {
    dict set leaves $name $pin
  }
}

# Clock pins at the end of the tree that belong to no register are shown,
# not held.
set other [dict filter $leaves script {name pin} {expr {![dict exists $registers $name]}}]

# INSERTION AND SKEW
proc spread {names} {
  set values [lmap name $names {dict get $::registers $name}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failed {}
puts [format "%-10s %9s %-12s %9s %9s %9s  %s" scope registers from min_ps max_ps skew_ps limits]

set top_names [dict keys $registers]
foreach copy $copies {
  set names [lsearch -all -inline -glob $top_names $copy/*]
  if {![llength $names]} {
    check_fail "no register of $copy is clocked by $clock_name"
  }
  set loads [get_pins -quiet -of_objects [get_nets $copy/$clock_name] -filter "direction == input"]
  set entries [lmap pin $loads {expr {[sta::Pin_is_leaf $pin] ? [latency $pin] : [continue]}}]
  if {![llength $entries]} {
    check_fail "no cell of $copy is on its $clock_name pin"
  }
  set entry [tcl::mathfunc::min {*}$entries]
  lassign [spread $names] count low high
  set insertion [expr {$high - $entry}]
  set skew [expr {$high - $low}]
  puts [format "%-10s %9d %-12s %9.1f %9.1f %9.1f  %d, %d" $copy $count [format "pin %.1f" $entry] \
    [expr {$low - $entry}] $insertion $skew $block_insertion_limit $block_skew_limit]
  if {$insertion > $block_insertion_limit} {
    lappend failed "$copy insertion [format %.1f $insertion] ps"
  }
  if {$skew > $block_skew_limit} {
    lappend failed "$copy skew [format %.1f $skew] ps"
  }
}

set own [lsearch -all -inline -not -regexp $top_names "^([join $copies |])/"]
if {[llength $own]} {
  lassign [spread $own] count low high
  puts [format "%-10s %9d %-12s %9.1f %9.1f %9.1f" own $count port $low $high [expr {$high - $low}]]
}
if {[llength $macros]} {
  lassign [spread $macros] count low high
  puts [format "%-10s %9d %-12s %9.1f %9.1f %9.1f" macros $count port $low $high [expr {$high - $low}]]
}
lassign [spread $top_names] count low high
set skew [expr {$high - $low}]
puts [format "%-10s %9d %-12s %9.1f %9.1f %9.1f  %d, %d" \
  hierarchy $count port $low $high $skew $top_insertion_limit $top_skew_limit]
if {$high > $top_insertion_limit} {
  lappend failed "insertion [format %.1f $high] ps from $clock_name"
}
if {$skew > $top_skew_limit} {
  lappend failed "skew [format %.1f $skew] ps over the hierarchy"
}
if {[dict size $other]} {
  set values [lmap pin [dict values $other] {latency $pin}]
  puts [format "%-10s %9d %-12s %9.1f %9.1f %9s  not registers, not held (%s)" \
    other [dict size $other] port [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] - \
    [join [lrange [lsort [dict keys $other]] 0 2] ", "]]
}

# SLEW
set worst 0
foreach {name pair} $slews {
  if {[tcl::mathfunc::max {*}$pair] >= $worst} {
    set worst [tcl::mathfunc::max {*}$pair]
    set worst_pin $name
  }
}
puts [format "slew: %d pins of the tree, worst %.1f ps at %s" [dict size $slews] $worst $worst_pin]
if {![llength $clock_path_limits]} {
  puts "slew: the SDC sets no clock path limit, so none is held"
}
foreach limit $clock_path_limits {
  lassign $limit value clocks edges
  if {[llength $clocks] && $clock_name ni $clocks} {
    continue
  }
  set over {}
  foreach {name pair} $slews {
    foreach edge {rise fall} slew $pair {
      if {$edge in $edges && $slew > $value} {
        lappend over "$name [format %.1f $slew]"
      }
    }
  }
  puts "slew: [llength $over] pins over the SDC's $value ps ($edges)"
  if {[llength $over]} {
    lappend failed "[llength $over] clock pins over $value ps, first [lindex $over 0]"
  }
}

if {[llength $failed]} {
  puts "$check_name: [join $failed {; }]"
  puts "$check_name FAIL"
  exit 1
}
puts "$check_name PASS"
