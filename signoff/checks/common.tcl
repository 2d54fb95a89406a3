# Shared by the checks that run in sta or openroad. Each check starts with a
# shell line that passes its arguments in CHECK_ARGS, because neither tool
# hands a script its command line.

# The folder of these checks, for the scripts beside them.
set checks_dir [file dirname [file normalize [info script]]]

# Reports and run-time libraries go under CHECK_OUT (build/checks unless set).
set check_out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]

proc check_fail {message} {
  puts "$::check_name: $message"
  puts "$::check_name FAIL"
  exit 1
}

# OPTIONS
# Options are "--name value" pairs; every name in wanted must be given.
proc check_options {wanted usage} {
  set words $::env(CHECK_ARGS)
  if {[llength $words] % 2} {
    check_fail "odd argument list\nusage: $usage"
  }
  set options {}
  foreach {key value} $words {
    if {![regexp {^--([a-z_]+)$} $key -> name] || $name ni $wanted} {
      check_fail "unknown option $key\nusage: $usage"
    }
    dict set options $name $value
  }
  foreach name $wanted {
    if {![dict exists $options $name]} {
      check_fail "missing option --$name\nusage: $usage"
    }
  }
  return $options
}

proc check_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    check_fail "missing or empty file $path"
  }
  return $path
}

# LIBERTY
# The kit's five cell groups in every threshold flavour, for one corner (SS,
# TT or FF), and the SRAM's single view.
proc kit_libraries {corner} {
  # The kit's output pins carry timing groups that the reader skips.
  suppress_msg 1212
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files [check_file $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp]
    }
  }
  lappend files [check_file $folder/fakeram_256x64.lib]
  return [lmap path $files {mended_library $path}]
}

# A clock gate whose test enable is held at 1 by case analysis passes no rising
# edge in OpenSTA, because the conditional falling arc then hides the default
# arc, and every register behind it goes untimed in shift mode. A run-time copy
# of the sequential library drops that arc's condition.
proc mended_library {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    check_fail "no clock gate arc to mend in $path"
  }
  file mkdir $::check_out/liberty
  set copy $::check_out/liberty/[file tail $path]

  # Sessions side by side write the same copy, so each renames its own.
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

# NETLISTS
# The last module of a netlist is its top.
proc netlist_module {path} {
  set stream [open [check_file $path]]
  set name ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*module\s+(\S+?)\s*\(} $line -> name
  }
  close $stream
  if {$name eq ""} {
    check_fail "no module line in $path"
  }
  return $name
}

# FLAT DESIGN
# Reads both levels as `signoff run` leaves them (OUT/layout/final.v and
# OUT/parasitics/CORNER.spef), links the top and constrains it for one mode.
# Returns the copies of the block.
# A block's port nodes are the top's own nodes once it is read with -path, and
# the block's capacitance on them was lost (4.6 fF of wire on the flat net of
# u_node_3/refl_data[10] in release 1.0, against 16.3 fF in the tile's net,
# 13.9 of it on its port node). signoff/checks/spef_ports.py moves that
# capacitance onto an inner node of each net, in a copy under CHECK_OUT.
proc block_spef {path corner} {
  file mkdir $::check_out/spef
  set copy $::check_out/spef/[file rootname [file tail [file dirname [file dirname $path]]]]_$corner.spef
  # Sessions side by side write the same copy, so each renames its own.
  if {[catch {exec python3 [file join $::checks_dir spef_ports.py] $path $copy.[pid]} message]} {
    check_fail "spef_ports: $message"
  }
  puts $message
  file rename -force $copy.[pid] $copy
  return [check_file $copy]
}

proc load_flat_design {options} {
  set top_out [dict get $options top]
  set block_out [dict get $options block]
  set corner [dict get $options corner]
  set mode [dict get $options mode]

  foreach path [kit_libraries $corner] {
    read_liberty $path
  }
  set block_netlist $block_out/layout/final.v
  set top_netlist $top_out/layout/final.v
  set block [netlist_module $block_netlist]
  set top [netlist_module $top_netlist]
  read_verilog $block_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes $top

  set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
  if {![llength $copies]} {
    check_fail "$top holds no copy of $block"
  }
  # The top's parasitics go first: a block's nets that leave through a port are
  # then joined to the top's networks at its pins, where reading the top last
  # would replace those networks and drop the block's part of each.
  # An output port that the top leaves open has no net there, and the reader
  # warns once for each copy. Unread wires show in the annotation count below.
  read_spef [check_file $top_out/parasitics/$corner.spef]
  suppress_msg 1655
  set block_spef [block_spef [check_file $block_out/parasitics/$corner.spef] $corner]
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }

  # Every driver with a load must have all its wires, or the run times a
  # design without them. A driver that reaches no load has no net to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  set partial 0
  foreach line [split [string trimright $annotation] \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section none
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
      }
    } elseif {$section eq "partial" && [regexp {^  ?\S+$} $line]} {
    } else {
      check_fail "unparsed line in the annotation report: $line"
    }
  }
  if {$section ne "partial"} {
    check_fail "the annotation report has no count of partly annotated drivers"
  }
  if {[llength $missing] || $partial} {
    check_fail "[llength $missing] loaded drivers without parasitics ([lrange $missing 0 4]), $partial with some loads unannotated"
  }

  # Sign-off's sessions hold scan_en by case analysis when SIGNOFF_MODE is
  # set, and read the SDC with the tree built.
  set sdc [check_file [dict get $options sdc]]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]

  # Sign-off's sessions set OCV analysis and these checks, and keep CRPR on.
  # They are set here too, not left to the timer's defaults, so that the flat
  # run removes clock pessimism as the level runs do.
  sta::set_analysis_type_cmd on_chip_variation
  set ::sta_crpr_enabled 1
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "$::check_name: $top with [llength $copies] copies of $block, mode $mode, corner $corner"
  return $copies
}
