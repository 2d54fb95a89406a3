# WORST PATHS
# Setup at the slow corner on a placed or later database: the summary, and for
# each of the worst endpoints its start, logic depth and unit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQR_CHECK_ODB) $::env(HQR_CHECK_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/worst_paths.rpt
set out [open $report w]
puts $out "database $::env(HQR_CHECK_ODB)"
set slow [sta::find_scene slow]
puts $out "worst_slack_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $out "tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $out [format "%-8s %-5s %-12s %-60s %s" slack depth unit startpoint endpoint]

proc hqr_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_\w+)} $name -> unit]} {
    return $unit
  }
  return top
}

set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start_pin [[[$path_end path] start_path] pin]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start_pin} {
      break
    }
    lappend cells [get_full_name [$pin instance]]
  }
  set depth [expr {[llength [lsort -unique $cells]] - 1}]
  set start [get_full_name $start_pin]
  set end [get_full_name [$path_end pin]]
  set slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
  puts $out [format "%-8s %-5s %-12s %-60s %s" $slack $depth [hqr_unit $end] $start $end]
}
close $out
puts "worst_paths: written to $report"
