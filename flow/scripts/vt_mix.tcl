# SLVT SHARE
# SLVT cells with the most setup slack go back to LVT until the share is under
# the cap, with a margin of one point for later repair.
set block [ord::get_db_block]
set counts {L 0 R 0 SL 0}
set slvt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr counts $vt
  if {$vt eq "SL"} {
    lappend slvt $inst
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set limit [expr {int(($::env(HQR_SLVT_MAX_PCT) - 1) * $total / 100)}]
set excess [expr {[dict get $counts SL] - $limit}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
    }
    lappend ranked [list $slack $inst]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $item 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} lvt
    replace_cell [$inst getName] $lvt
  }
  dict incr counts SL [expr {-$excess}]
  dict incr counts L $excess
}
puts [format "vt_mix: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%, cap %s%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total \
  [expr {100.0 * [dict get $counts SL] / $total}] $::env(HQR_SLVT_MAX_PCT)]
