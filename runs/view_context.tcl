# usage: VIEW_CONTEXT_CORNER=SS|TT|FF VIEW_CONTEXT_LIBERTY=LIB VIEW_CONTEXT_OUT=CSV
#          [VIEW_CONTEXT_SIGNOFF=DIR] sta -no_splash -exit runs/view_context.tcl
# The transition at every pin of the eight tiles in the top's sign-off
# outputs (DIR, build/signoff/hqr_top unless given), with the tiles read as
# the Liberty view LIB, in func. Run on release 1.0 (fb33578) and on top-14's
# ECO with the flow's views (build/views/hqr_node) at each corner;
# runs/view_context.py takes the medians that the Makefile's SIGN-OFF
# TILE VIEWS give each tile input (VIEW_SLEWS_*).
set check_name view_context
source signoff/checks/common.tcl
set corner $::env(VIEW_CONTEXT_CORNER)
set signoff_dir build/signoff/hqr_top
if {[info exists ::env(VIEW_CONTEXT_SIGNOFF)]} {
  set signoff_dir $::env(VIEW_CONTEXT_SIGNOFF)
}
foreach path [kit_libraries $corner] {
  read_liberty $path
}
read_liberty [check_file $::env(VIEW_CONTEXT_LIBERTY)]
read_verilog [check_file $signoff_dir/layout/final.v]
link_design -no_black_boxes hqr_top
read_spef [check_file $signoff_dir/parasitics/$corner.spef]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/hqr_top/func.sdc
set_propagated_clock [all_clocks]
set stream [open $::env(VIEW_CONTEXT_OUT) w]
puts $stream "copy,pin,direction,slew_max,slew_min"
foreach cell [get_cells -filter "ref_name == hqr_node" *] {
  foreach pin [get_pins -of_objects $cell] {
    puts $stream [join [list [get_full_name $cell] [get_property $pin lib_pin_name] [get_property $pin direction] \
      [get_property $pin slew_max] [get_property $pin slew_min]] ,]
  }
}
close $stream
puts "$check_name: $corner pins in $::env(VIEW_CONTEXT_OUT)"
