# usage: HANDOFF_VIEW=liberty|flat HANDOFF_LIBERTY=LIB HANDOFF_OUT=CSV [HANDOFF_CORNER=SS|TT|FF]
#          sta -no_splash -exit flow/scripts/handoff_boundary.tcl
set check_name handoff_boundary
source signoff/checks/common.tcl
set view $::env(HANDOFF_VIEW)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "SS"}]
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

# BOUNDARY POINTS
# A pin is measured where both views have a vertex: an input at the tile's
# own loads of it (the macro pin in the Liberty view), an output at the top's
# loads of it. scan_en is held by case analysis, so it has no path.
proc leaf_pins {copy port inside direction} {
  set pins {}
  set net [get_nets -quiet -of_objects [get_pins $copy/$port]]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
      continue
    }
    if {[string match $copy/* [get_full_name $pin]] == $inside} {
      lappend pins $pin
    }
  }
  $connected finish
  return $pins
}

proc worst {pins properties pick} {
  set values {}
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {$value ne "" && [string is double $value] && abs($value) < 1e20} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

set groups {
  chain_in   input  {chain_in_valid chain_in_tag[*] chain_in_data[*]}
  chain_out  output {chain_out_valid chain_out_tag[*] chain_out_data[*]}
  south_in   input  {rows_valid rows_data[*] rst_n scan_in[*]}
  south_out  output {rows_start rows_tag[*] refl_valid refl_data[*] stat_job_done stat_busy scan_out[*]}
  clock      input  {clk}
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "view,copy,group,pin,setup_slack_ps,hold_slack_ps,late_arrival_ps,early_arrival_ps,late_slew_ps"
foreach copy $copies {
  foreach {group direction ports} $groups {
    foreach port [lmap pin [get_pins -quiet [lmap port $ports {string cat $copy/ $port}]] {
      string range [get_full_name $pin] [string length $copy/] end
    }] {
      if {$view eq "liberty" && $direction eq "input"} {
        set points [get_pins $copy/$port]
      } elseif {$direction eq "input"} {
        set points [leaf_pins $copy $port 1 input]
      } else {
        set points [leaf_pins $copy $port 0 input]
      }
      # A clock pin is read at its rising edge only.
      set late {arrival_max_rise arrival_max_fall}
      set early {arrival_min_rise arrival_min_fall}
      if {$group eq "clock"} {
        set late arrival_max_rise
        set early arrival_min_rise
      }
      set row [list $view $copy $group $port [worst $points slack_max min] [worst $points slack_min min] \
        [worst $points $late max] [worst $points $early min] [worst $points slew_max max]]
      puts $stream [join $row ,]
    }
  }
}
close $stream
puts "$check_name: $view view, [llength $copies] tiles, rows in $::env(HANDOFF_OUT)"
