source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HQR_CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The committed SDC is read as written; a name that matches nothing is only a
# warning in OpenSTA, so the warnings are caught and counted.
sta::redirect_string_begin
read_sdc $::env(HQR_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no (port|pin|net|cell|clock)s? matched} $line]} {
    lappend failures "sdc: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  foreach line [lrange [split $setup "\n"] 0 20] {
    lappend failures "check_setup: $line"
  }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "[expr {$open - 10}] more unconnected supply pins"
}

# VERDICT
puts "ci_check: [llength [$block getInsts]] instances, [llength $macros] macros in $::env(HQR_CHECK_ODB)"
foreach failure $failures {
  puts "ci_check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci_check: PASS"
