#!/bin/sh
# \
exec "$(dirname "$0")/launch.sh" openroad 1800 "$0" "$@"

# Writes the netlist and estimated parasitics of a database that sign-off has
# not extracted yet, in the folders that `signoff run` uses (layout/final.v,
# parasitics/CORNER.spef), so that the flat checks can run before routing.
set check_name placed_views
source [file dirname [info script]]/common.tcl
set usage "signoff/checks/placed_views.tcl --odb build/orfs/results/asap7/hqr_node/base/3_place.odb --out build/checks/views/hqr_node"
set options [check_options {odb out} $usage]
set out [dict get $options out]

# LOAD
foreach path [kit_libraries SS] {
  read_liberty $path
}
read_db [check_file [dict get $options odb]]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# NETLIST
# Cells without a signal pin (taps, fill) are left out, as in sign-off's netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# The kit has one set of RC rules, so every corner gets the same estimate.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "placed_views: placement estimate of [[ord::get_db_block] getName] in $out"
puts "placed_views PASS"
