# SIGN-OFF TILE VIEWS
# usage: VIEW_CORNER=SS|TT|FF VIEW_BLOCK=DIR VIEW_OUT=LIB VIEW_MARGINS=CSV VIEW_ARRIVALS=CSV
#          VIEW_SLEWS='PATTERN PS ...' sta -no_splash -exit flow/scripts/signoff_views.tcl
# One corner a session, from the tile's sign-off outputs. write_timing_model
# sets the SDC's derates aside, and the top derates the view's arcs but not
# its checks, so the input margins are read again here with the derates and
# written in by view_margins.py, which also checks them against the model's.
set check_name signoff_views
source signoff/checks/common.tcl
set corner $::env(VIEW_CORNER)
set block $::env(VIEW_BLOCK)
set lib_name [dict get {SS slow TT typical FF fast} $corner]

foreach path [kit_libraries $corner] {
  read_liberty $path
}
read_verilog [check_file $block/layout/final.v]
link_design hqr_node
read_spef [check_file $block/parasitics/$corner.spef]

set ::hqr_views 1
set ::clock_tree_built 1
source constraints/hqr_node/func.sdc
set_propagated_clock [all_clocks]

set input_names [lmap port [all_inputs] {get_full_name $port}]
set data_names [lsearch -all -inline -not -regexp $input_names {^(clk|scan_en)$}]
if {[llength $data_names] == 0} {
  check_fail "no data inputs"
}

# INPUT TRANSITIONS
# Without a driver the tile's first cells and its clock tree switch faster
# than under the top. Every input takes exactly one transition.
set given {}
foreach {pattern slew} $::env(VIEW_SLEWS) {
  # A glob over the inputs' bit names, as [all_inputs] lists them
  set names [lsearch -all -inline -glob $input_names $pattern]
  if {![llength $names] || ![string is double -strict $slew]} {
    check_fail "VIEW_SLEWS: $pattern $slew names no input or no number"
  }
  set ports [get_ports $names]
  foreach name $names {
    if {[dict exists $given $name]} {
      check_fail "VIEW_SLEWS: $name matches twice"
    }
    dict set given $name $slew
  }
  set_input_transition $slew $ports
}
foreach name $input_names {
  if {![dict exists $given $name]} {
    check_fail "VIEW_SLEWS: no transition for input $name"
  }
}

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hqr_node_$lib_name -cell_name hqr_node $::env(VIEW_OUT)
check_file $::env(VIEW_OUT)

# MARGINS
# setup = period - slack_max and hold = -slack_min, with the input delay at 0
unset_output_delay [all_outputs]
unset_input_delay [get_ports $data_names]
set_input_delay 0 -clock clk [get_ports $data_names]
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

proc margins {kind} {
  set rows {}
  foreach name $::data_names {
    set port [get_ports $name]
    set row [list $kind $name]
    foreach {property sign offset} [list slack_max_rise -1 $::period slack_max_fall -1 $::period \
                                      slack_min_rise -1 0 slack_min_fall -1 0] {
      set slack [get_property $port $property]
      if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
        lappend row ""
      } else {
        lappend row [format %.5f [expr {$offset + $sign * $slack}]]
      }
    }
    lappend rows [join $row ,]
  }
  return $rows
}

set rows [margins derated]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set rows [concat $rows [margins nominal]]

set stream [open $::env(VIEW_MARGINS) w]
puts $stream "kind,pin,setup_rise,setup_fall,hold_rise,hold_fall"
puts $stream [join $rows \n]
close $stream

# OUTPUT ARRIVALS
# In the model's own setting, without derates, output load or input delay.
# The output delay only makes each output an endpoint.
unset_input_delay [get_ports $data_names]
set_output_delay 0 -clock clk [all_outputs]
set_load 0 [all_outputs]
set arrivals {}
foreach {delay edge} {max rise max fall min rise min fall} {
  foreach path_end [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    dict set arrivals $name ${delay}_$edge [format %.5f [get_property [lindex [get_property $path_end points] end] arrival]]
  }
}
set rows {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set row [list $name]
  foreach field {max_rise max_fall min_rise min_fall} {
    lappend row [expr {[dict exists $arrivals $name $field] ? [dict get $arrivals $name $field] : ""}]
  }
  lappend rows [join $row ,]
}
set stream [open $::env(VIEW_ARRIVALS) w]
puts $stream "pin,max_rise,max_fall,min_rise,min_fall"
puts $stream [join $rows \n]
close $stream
puts "$check_name: $corner view in $::env(VIEW_OUT), [llength $data_names] inputs' margins in $::env(VIEW_MARGINS)"
puts "$check_name PASS"
