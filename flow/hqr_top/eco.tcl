# TOP ECO
# The levels' ECO (flow/scripts/eco.tcl) with one step of the top's own ahead
# of its repair: clock gate clones that placement's repair put far from their
# leaf buffer move to a clk leaf beside them (flow/hqr_top/eco_gate_clones.tcl).
# The step runs when the ECO calls repair_design, its first repair, so that the
# ECO's netlist snapshot is already taken and the moved pins' nets are routed
# again with the rest. flow/scripts/eco.tcl itself is left as it is, since the
# tile's ECO stage reads it too.
set ::hqr_top_eco_dir [file dirname [file normalize [info script]]]
set ::hqr_gate_step_done 0
rename repair_design hqr_eco_repair_design
proc repair_design {args} {
  if {!$::hqr_gate_step_done} {
    set ::hqr_gate_step_done 1
    uplevel #0 [list source $::hqr_top_eco_dir/eco_gate_clones.tcl]
    # The moved pins leave the estimator with nets to update, which repair
    # refuses (EST-0104, inconsistent parasitics state), and an estimate from
    # the global routes does not clear them. The placement estimate does; the
    # parasitics are then set up again as flow/scripts/eco.tcl sets them. The
    # moved clock pins' nets keep the base's extraction until their new wires
    # are extracted.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    read_spef -corner slow $::base/6_final.spef
    read_spef -corner fast $::base/6_final.spef
  }
  uplevel 1 [list hqr_eco_repair_design {*}$args]
}

source $::env(HQR_SCRIPTS)/eco.tcl

if {!$::hqr_gate_step_done} {
  error "eco: the clock gate step did not run (HQR_ECO_REPAIR has no design step)"
}
