#!/bin/sh
# \
exec "$(dirname "$0")/launch.sh" sta 3600 "$0" "$@"

set check_name flat_timing
source [file dirname [info script]]/common.tcl
set usage "signoff/checks/flat_timing.tcl --top build/signoff/hqr_top --block build/signoff/hqr_node --mode func --sdc constraints/hqr_top/func.sdc --corner SS"
set options [check_options {top block mode sdc corner} $usage]
load_flat_design $options

# WORST PATHS
set report $check_out/flat_timing/[dict get $options mode]_[dict get $options corner].rpt
file mkdir [file dirname $report]
report_checks -path_delay min_max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report

puts [format "%-6s %10s %12s %10s  %s" check worst_ps tns_ps violators "worst path"]
set failed 0
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  # An unconstrained design reports an infinite slack.
  if {$worst > 1e6} {
    check_fail "no $check check was timed"
  }
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set violators [sta::endpoint_violation_count $side]
  set ends [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -group_path_count 1] {
    list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]
  }]]
  lassign [lindex $ends 0] slack from to
  puts [format "%-6s %10.1f %12.1f %10d  %s -> %s" $check $worst $total $violators $from $to]
  if {$worst < 0} {
    set failed 1
  }
}
puts "$check_name: paths in $report"

if {$failed} {
  puts "$check_name FAIL"
  exit 1
}
puts "$check_name PASS"
