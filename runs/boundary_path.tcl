# usage: HANDOFF_VIEW=liberty|flat HANDOFF_LIBERTY=LIB sta -no_splash -exit runs/boundary_path.tcl
# The worst setup path through two of tile 3's south outputs at SS in func,
# with the tiles as their Liberty view or flat. The loading part is the first
# lines of flow/scripts/handoff_boundary.tcl. Written to trace why the south
# outputs arrive later flat than through the view (runs/release-1.0.rst).
set check_name boundary_path
source signoff/checks/common.tcl
set view $::env(HANDOFF_VIEW)
set corner SS
set mode func
set top_out build/signoff/hqr_top
set block_out build/signoff/hqr_node
set sdc constraints/hqr_top/$mode.sdc

# DESIGN
if {$view eq "flat"} {
  set copies [load_flat_design [dict create top $top_out block $block_out mode $mode sdc $sdc corner $corner]]
} else {
  foreach path [kit_libraries $corner] {
    read_liberty $path
  }
  read_liberty [check_file $::env(HANDOFF_LIBERTY)]
  read_verilog [check_file $top_out/layout/final.v]
  link_design -no_black_boxes hqr_top
  read_spef [check_file $top_out/parasitics/$corner.spef]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == hqr_node" *] {get_full_name $cell}]]
}
foreach port {refl_data[5] stat_job_done} {
  set net [get_nets -of_objects [get_pins u_node_3/$port]]
  puts "=== $view u_node_3/$port net [get_full_name $net]"
  report_checks -through [get_pins u_node_3/$port] -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
}
