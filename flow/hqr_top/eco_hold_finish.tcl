# HOLD REPAIR'S CAP AND FINISH (top ECO)
# The resizer's hold repair can try one endpoint again and again without
# gain while its buffer count rises (run top-14 at global route:
# g_feeder[3].u_feeder.rows_data[39]_reg/SI at -1.221 ps from iteration 110
# on; neither -max_passes nor -max_iterations ended it). The ECO's
# hold repair therefore runs under the resizer's buffer cap
# (HQR_ECO_HOLD_BUFFER_PCT of the instances); the cap's RSZ-0060 is reported
# and not fatal. Every endpoint still under the margin then gets a chain of
# hold buffers of the resizer's own choice (BUFx2_ASAP7_75t_R) in front of
# its pin, as many as its deficit needs at HQR_ECO_HOLD_BUFFER_PS each, if
# its setup slack keeps HQR_ECO_HOLD_SETUP_PS for each. The new cells are
# legalised and routed with the rest of the ECO's changes, and signoff judges
# the result. Endpoints left under the margin are listed.
set ::hqr_hold_finish_count 0
rename repair_timing hqr_eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] < 0} {
    return [uplevel 1 [list hqr_eco_repair_timing {*}$args]]
  }
  if {[catch {uplevel 1 [list hqr_eco_repair_timing {*}$args \
      -max_buffer_percent $::env(HQR_ECO_HOLD_BUFFER_PCT)]} message]} {
    puts "eco: hold repair stopped: $message"
  }
  hqr_hold_finish $::env(HQR_ECO_HOLD_MARGIN)
}

# Endpoints: the registers' data pins and the macros' inputs (SRAMs and
# tiles). find_timing_paths' path ends crash this OpenROAD with two corners
# loaded (Path::minMax), so each pin's worst hold slack is read instead.
proc hqr_hold_finish {margin} {
  set cell BUFx2_ASAP7_75t_R
  set step $::env(HQR_ECO_HOLD_BUFFER_PS)
  set setup_need $::env(HQR_ECO_HOLD_SETUP_PS)
  set pins [all_registers -data_pins]
  foreach macro [get_cells -filter "ref_name =~ fakeram* || ref_name == hqr_node"] {
    lappend pins {*}[get_pins -of_objects $macro -filter "direction == input"]
  }
  set plan {}
  set left 0
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($margin - $hold) / $step))}]
    if {![string is double -strict $setup] || $setup < $count * $setup_need} {
      puts [format "eco: hold finish: %s left at %.2f ps (setup %s ps)" $name $hold $setup]
      incr left
      continue
    }
    lappend plan [list $pin $name $count $hold $setup]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $plan {
    lassign $item pin name count hold setup
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      set k [incr ::hqr_hold_finish_count]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name hqr_hold_finish_$k -net_name hqr_hold_finish_net_$k
    }
    puts [format "eco: hold finish: %s at %.2f ps (setup %.2f ps), %d buffers" $name $hold $setup $count]
  }
  puts "eco: hold finish: [llength $plan] endpoints, $::hqr_hold_finish_count buffers, $left left"
}
