# TILES AND SRAMS FROM THE PLAN
# Macros are found by instance name; every one must be in the plan.
source $::env(OBJECTS_DIR)/top_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach macro $::hqr_macros {
  lassign $macro name x y orient
  if {![dict exists $macros $name]} {
    error "macro $name of the plan is not in the netlist"
  }
  set inst [dict get $macros $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict unset macros $name
}
if {[dict size $macros]} {
  error "macros missing from the plan: [dict keys $macros]"
}
