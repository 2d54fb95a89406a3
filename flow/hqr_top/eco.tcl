# TOP ECO
# The levels' ECO (flow/scripts/eco.tcl) with three steps of the top's own:
# its hold repair is capped and finished (flow/hqr_top/eco_hold_finish.tcl),
# and ahead of its repair, the clock fixes (flow/hqr_top/eco_clock_fix.tcl:
# gate balance chains shortened where they overshoot, leaf drivers copied
# beside sinks whose transition is over the limit) and the clock gate clones
# that placement's repair put far from their leaf buffer move to a clk leaf
# beside them (flow/hqr_top/eco_gate_clones.tcl). The clock steps run when
# the ECO calls repair_design, its first repair, so that the
# ECO's netlist snapshot is already taken and the moved pins' nets are routed
# again with the rest. flow/scripts/eco.tcl itself is left as it is, since the
# tile's ECO stage reads it too.
set ::hqr_top_eco_dir [file dirname [file normalize [info script]]]
set ::hqr_gate_step_done 0
rename repair_design hqr_eco_repair_design
proc repair_design {args} {
  if {!$::hqr_gate_step_done} {
    set ::hqr_gate_step_done 1
    uplevel #0 [list source $::hqr_top_eco_dir/eco_clock_fix.tcl]
    uplevel #0 [list source $::hqr_top_eco_dir/eco_gate_clones.tcl]
    # The changed pins leave the estimator with nets to update, which repair
    # refuses (EST-0104, inconsistent parasitics state), and an estimate from
    # the global routes does not clear them. The placement estimate does; the
    # parasitics are then set up again as flow/scripts/eco.tcl sets them. The
    # changed clock nets keep the base's extraction until their new wires
    # are extracted.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    read_spef -corner slow $::base/6_final.spef
    read_spef -corner fast $::base/6_final.spef
  }
  uplevel 1 [list hqr_eco_repair_design {*}$args]
}

# HELD NETS at the top: none. Top-13's third ECO held every net farther than
# the ring (1.5 um) from a change, and the router then patched ordinary nets
# at the ring's edge against held nets' vias, where it applies no
# corner-spacing rule: _28652_ got an M3 patch (-9 14 9 34 from its VIA23)
# that ends 18 nm beside the M3 of held _23797_'s VIA34, one of the 19
# M3.S.6 markers of sign-off's drc, which the router's checker also finds on
# the ECO's database and not on the base's. The top's own nets are few (44,546,
# of which 28,255 stayed ordinary within the ring and routed to 0 markers), so
# every net stays an ordinary routed net here: once flow/scripts/eco.tcl
# defines its zone test, the test is replaced by one that keeps every net.
if {!([info exists ::env(HQR_ECO_RING)] && [string is double -strict $::env(HQR_ECO_RING)] && $::env(HQR_ECO_RING) > 0)} {
  error "eco: the top keeps every net through the ring's zone test, which runs only with HQR_ECO_RING above 0"
}
proc hqr_top_eco_keep_all {cmd code result op} {
  if {[lindex $cmd 1] eq "hqr_eco_in_zone"} {
    trace remove execution proc leave hqr_top_eco_keep_all
    proc ::hqr_eco_in_zone {zone bin net} {
      return 1
    }
    puts "eco: every routed net stays an ordinary net (top)"
  }
}
trace add execution proc leave hqr_top_eco_keep_all

# Hold repair under a buffer cap, then buffer chains on what it leaves.
source $::hqr_top_eco_dir/eco_hold_finish.tcl

source $::env(HQR_SCRIPTS)/eco.tcl

if {!$::hqr_gate_step_done} {
  error "eco: the clock gate step did not run (HQR_ECO_REPAIR has no design step)"
}
