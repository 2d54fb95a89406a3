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

# A swapped cell's nets lose their extracted parasitics to the global-route
# estimate, which read -358 ps on node-6 where sign-off found none. The wires
# stay as they are, so the base's extraction is read again.
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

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

read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

# A pin still over the limit behind an SLVT driver loses load instead: SLVT
# loads on its net go to LVT, which has less input capacitance, while their
# own setup slack stays above the margin.
set margin $::env(HQR_ECO_SETUP_MARGIN)
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set swapped {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $master] && ![dict exists $swapped [get_full_name $cell]]} {
      dict set swapped [get_full_name $cell] [list $cell $master $name]
    }
  }
}

# All candidates are swapped at once and timed on the base's extraction: a
# swap one at a time let the resizer's incremental global route run for each
# (node-7: over 15 minutes before it was stopped).
dict for {full item} $swapped {
  lassign $item cell master
  replace_cell $cell [lindex [get_lib_cells */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]] 0]
}
if {[dict size $swapped]} {
  read_spef -corner slow $base/6_final.spef
  read_spef -corner fast $base/6_final.spef
}
dict for {full item} $swapped {
  lassign $item cell master name
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  if {$slack < $margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  } else {
    puts "eco_vt: $full $master -> [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master] for the slew at $name"
  }
}

read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
puts "eco_vt: after repair"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# SWAPS ON THE ROUTED DATABASE
# The flavours of a cell share their footprint and pin shapes, so a swap needs
# no new wire. But a net that the incremental global router marks dirty here
# loses its detailed wires (run node-6's first VT ECO: 33 nets open after 11
# swaps). The swaps are therefore written out and applied by odb alone to a
# fresh copy of the routed database (flow/scripts/eco_apply.tcl), which checks
# that every net keeps its wire.
set swaps {}
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    lappend swaps "[$inst getName] $before $after"
  }
}
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt
set out [open $swap_file w]
puts $out [join $swaps "\n"]
close $out
puts "eco_vt: [llength $swaps] cells swapped, listed in $swap_file"
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set ::env(HQR_ECO_SWAPS) $swap_file
exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(HQR_SCRIPTS)/eco_apply.tcl >@ stdout 2>@ stderr
