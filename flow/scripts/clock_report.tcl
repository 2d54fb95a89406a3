# CLOCK ARRIVALS BY BRANCH
# Clock arrival at every register of a database at the slow corner, split into
# registers behind a clock gate and registers on the free tree, with the gates'
# own input arrivals: the triage of a tree's skew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQR_CHECK_ODB) $::env(HQR_CHECK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/clock_report.rpt w]
proc stats {name values} {
  if {![llength $values]} {
    return [format "%-22s none" $name]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%-22s n %6d  min %7.1f  mean %7.1f  max %7.1f ps" $name [llength $values] \
    [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}
set slow [sta::find_scene slow]
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set gated {}
set free {}
set gated_slews {}
set free_slews {}
set gates {}
set gate_outputs {}
set behind {}
foreach cell [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  set name [get_full_name $cell]
  lappend gates [arrival [get_pins $name/CLK]]
  lappend gate_outputs [arrival [get_pins $name/GCLK]]
  set db_gate [sta::sta_to_db_inst $cell]
  set nets [list [[$db_gate findITerm GCLK] getNet]]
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
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {[dict exists $behind [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend gated [arrival $pin]
    lappend gated_slews $slew
  } else {
    lappend free [arrival $pin]
    lappend free_slews $slew
  }
}
puts $report "database $::env(HQR_CHECK_ODB)"
puts $report [stats "registers behind gates" $gated]
puts $report [stats "free registers" $free]
puts $report [stats "gate clock inputs" $gates]
puts $report [stats "gate outputs" $gate_outputs]
puts $report [stats "slew behind gates" $gated_slews]
puts $report [stats "slew free registers" $free_slews]
puts $report [stats "all registers" [concat $gated $free]]
close $report
