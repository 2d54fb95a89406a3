# DATABASE AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(HQR_ECO_BASE)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HQR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The base's own extraction gave sign-off's slack to the picosecond on run node-4.
# The resizer wants a global-route estimate to start from (it crashed with a
# placement estimate), and the SPEF then replaces it on every net.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

puts "eco_vt: before repair"
report_wns
report_tns
report_worst_slack -min

# THRESHOLD SWAPS ONLY
# A cell keeps its footprint when only its threshold flavour changes, so no
# cell moves and only the nets of swapped cells are routed again.
repair_timing -setup -sequence vt_swap -setup_margin $::env(HQR_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
source $::env(HQR_SCRIPTS)/vt_mix.tcl

# SLEW
# A pin over the slew limit gets a faster flavour of its driver.
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set faster [string map $flavours $master]
    if {$faster ne $master && ![string match *_SL $master]} {
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      puts "eco_vt: [get_full_name $cell] $master -> $faster for the slew at $name"
    }
  }
}

# A pin still over the limit behind an SLVT driver loses load instead: SLVT
# loads on its net go to LVT, which has less input capacitance, while their
# own setup slack stays above the margin.
set margin $::env(HQR_ECO_SETUP_MARGIN)
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= [sta::max_slew_check_limit]} {
      break
    }
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {$slack < $margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      puts "eco_vt: [get_full_name $cell] $master -> $slower for the slew at $name"
    }
  }
}

puts "eco_vt: after repair"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# WIRES OF SWAPPED CELLS
# The flavours of a cell differ in their pin shapes, so a wire to a swapped
# cell can miss its pin (run node-6: 33 nets open after 13 swaps). Those nets
# are routed again; every other wire stays.
set dirty {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_vt: [dict size $dirty] nets of swapped cells rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "design has unrouted nets"
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
