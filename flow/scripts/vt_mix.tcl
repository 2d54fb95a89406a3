# SLVT SHARE
# SLVT cells with the most setup slack go back to LVT until the share is under
# the cap, with a margin of one point for later repair.
set counts {L 0 R 0 SL 0}
set slvt {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr counts $vt
  if {$vt eq "SL"} {
    lappend slvt $cell
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set limit [expr {int(($::env(HQR_SLVT_MAX_PCT) - 1) * $total / 100)}]
set excess [expr {[dict get $counts SL] - $limit}]
if {$excess > 0} {
  set ranked {}
  foreach cell $slvt {
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    lappend ranked [list $slack $cell]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $item 1]
    regsub {_SL$} [get_property $cell ref_name] {_L} lvt
    replace_cell $cell $lvt
  }
  dict incr counts SL [expr {-$excess}]
  dict incr counts L $excess
}
puts [format "vt_mix: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%, cap %s%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total \
  [expr {100.0 * [dict get $counts SL] / $total}] $::env(HQR_SLVT_MAX_PCT)]
