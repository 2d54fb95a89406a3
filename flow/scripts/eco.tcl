# DATABASE AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(HQR_ECO_BASE)
set source [env_var_or_empty HQR_ECO_DB]
if {$source eq ""} {
  set source $base/6_final.odb
}
read_db $source
set ::clock_tree_built 1
read_sdc $::env(HQR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Unchanged nets keep the base's own extraction (6_final.spef), which gave
# exactly sign-off's slack there. The global-route estimate is made first only
# so that the nets that repair creates or changes are estimated from their
# incremental global routes; the SPEF then replaces it on every other net.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

puts "eco: before repair"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NETLIST SNAPSHOT
# Instances by master and placement, nets by the pins they join, so that the
# cells to legalise and the wires to remove can be found after repair.
proc hqr_eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

lassign [hqr_eco_snapshot $block] cells_before nets_before

# REPAIR
# Slew first, with 10% to spare for the new wires. Setup is repaired to a
# margin against the estimate on changed nets, and hold keeps 10 ps because
# the top times this tile flat, where hold read 4 to 6 ps worse.
set steps [env_var_or_empty HQR_ECO_REPAIR]
if {$steps eq ""} {
  set steps {design setup hold}
}
if {"design" in $steps} {
  repair_design -slew_margin 10 -verbose
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(HQR_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HQR_ECO_HOLD_MARGIN) -verbose
}
if {"split" in $steps} {
  source $::env(HQR_SCRIPTS)/eco_split.tcl
}
source $::env(HQR_SCRIPTS)/vt_mix.tcl

# LEGALISE NEW AND RESIZED CELLS
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# Repair already drops the wires of the nets that it edits. Any other net
# whose pins changed or moved loses its wire here.
lassign [hqr_eco_snapshot $block] cells_after nets_after
set dirty {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set dirty $name 1
  }
}
set changed 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
set removed 0
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $dirty] nets changed, $removed wires removed"

# A net whose wire runs on M1 or M2 within 0.2 um of a new or moved cell is
# routed again as well, since its wire was drawn without that cell's pins
# (node-7: a held net's M2 shorted a split buffer's net, and its guides did
# not serve the router again once put back).
set margin [expr {[$block getDbUnitsPerMicron] / 5}]
set areas {}
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc hqr_eco_overlaps {areas x0 y0 x1 y1} {
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
      return 1
    }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $dirty [$net getName]]} {
    continue
  }
  # Pins' extent, widened by 5 um for detours, as a first filter
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set detour [expr {25 * $margin}]
  if {![llength $xs] || ![hqr_eco_overlaps $areas [expr {[tcl::mathfunc::min {*}$xs] - $detour}] \
      [expr {[tcl::mathfunc::min {*}$ys] - $detour}] [expr {[tcl::mathfunc::max {*}$xs] + $detour}] \
      [expr {[tcl::mathfunc::max {*}$ys] + $detour}]]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2} && [hqr_eco_overlaps $areas [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy $wire
    dict set dirty [$net getName] 1
    incr crossing
  }
}
puts "eco: $crossing nets near new or moved cells routed again"

# Nets of the pins named in HQR_ECO_REROUTE_PINS are rerouted from the start,
# without their non-default rule: node-8's gated root clknet_0_u_columns
# .rz_bank_b[21].gated kept its short to VSS on M4 through 20 iterations of
# the main route and a reroute of its own with the tree's double spacing.
proc hqr_eco_drop_wire {block pin} {
  global dirty
  regexp {^(.*)/([^/]+)$} [string map {\\ {}} $pin] -> name term
  set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $term] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
  dict set dirty [$net getName] 1
  puts "eco: wire and rule of [$net getName] removed for $pin"
}

foreach pin [split [env_var_or_empty HQR_ECO_REROUTE_PINS]] {
  hqr_eco_drop_wire $block $pin
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# HELD NETS
# The detailed router rips up and reroutes nets beside the changed ones even
# without guides, and on node-7 that meant 1,000 to 2,400 markers an iteration
# and DRT-1231 on pins that no edit had touched (u_columns.ant_bank[25]
# .entry[11]_reg/D each time). Nets away from the changes are therefore held
# as special nets for the route, with their wires' shapes copied as special
# wires, their guides put aside and the wires themselves detached; the wires
# go back afterwards.
proc hqr_eco_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

# The router applies no corner-spacing or end-of-line rule between its wires
# and special wires (node-7 with every other net held: 174 corner-spacing
# markers in sign-off, none in the router). Nets whose guides come within
# HQR_ECO_RING um of a changed net's guides are therefore left as ordinary
# routed nets with their guides; the router keeps their wires in its first
# passes and may move them to clear a marker. The tile holds every net
# (ring 0): with a ring of 1.5 um, 42,000 of its nets stayed ordinary, the
# route did not converge (3,579 markers, then 1,527 in the third pass) and it
# stopped on DRT-1231 at pins that no edit had touched.
set ring [env_var_or_empty HQR_ECO_RING]
if {$ring eq ""} {
  set ring 0
}
set ring [expr {round($ring * [$block getDbUnitsPerMicron])}]
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set zone {}
if {$ring > 0} {
  foreach name [dict keys $dirty] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $ring) / $bin}]} {$i <= ([$box xMax] + $ring) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $ring) / $bin}]} {$j <= ([$box yMax] + $ring) / $bin} {incr j} {
          dict set zone $i,$j 1
        }
      }
    }
  }
}

proc hqr_eco_in_zone {zone bin net} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        if {[dict exists $zone $i,$j]} {
          return 1
        }
      }
    }
  }
  return 0
}

set held {}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$ring > 0 && [hqr_eco_in_zone $zone $bin $net]} {
    incr kept
    continue
  }
  dict set held [$net getName] [hqr_eco_hold $net]
}
puts "eco: [dict size $dirty] nets to route, $kept routed nets beside them, [dict size $held] nets held"

# DETAILED ROUTE
# The access points that the base route stored are cleared first: with them
# the router crashed while writing its own back (SIGSEGV in
# updateDbAccessPoints).
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        $mpin clearPinAccess 0
      }
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1

set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set touching [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
  expr {[dict exists $held $name] ? $name : [continue]}
}]]
close $report
puts "eco: [llength $touching] held nets named in the router's markers: [lrange $touching 0 9]"

dict for {name wire} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
