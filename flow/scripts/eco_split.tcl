# SPLIT NETS OVER THE SLEW LIMIT
# Run inside flow/scripts/eco.tcl, with the extraction read. A net whose
# loads see more than the slew limit, and that drives more than
# HQR_SPLIT_LOADS loads, gets one buffer for each group of nearby loads. A
# swap of the driver cannot help there, because the wire's resistance sets
# the slew (node-7: a BUFx10 driving 105 AO21 inputs read 379 ps at FF).
set split_loads [env_var_or_empty HQR_SPLIT_LOADS]
if {$split_loads eq ""} {
  set split_loads 24
}
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc hqr_split_groups {points count} {
  # Groups of nearby loads by k-means on pin positions, seeded from the loads
  # in order of x, so that the result does not depend on the run.
  set sorted [lsort -real -index 1 [lsort -real -index 2 $points]]
  set size [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set chunk [lrange $sorted [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 1}]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 2}]] / [llength $chunk]}]
    lappend centres [list $x $y]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $sorted {
      lassign $point pin x y
      set best 0
      set best_distance Inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    for {set group 0} {$group < $count} {incr group} {
      set chunk [lindex $members $group]
      if {[llength $chunk] == 0} {
        lappend moved [lindex $centres $group]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 1}]] / [llength $chunk]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 2}]] / [llength $chunk]}]
      lappend moved [list $x $y]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lmap chunk $members centre $centres {list $centre $chunk}]
}

# Nets over the limit, by the driver of each violating pin
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set split_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict incr split_nets [get_full_name $net]
}

set split_count 0
dict for {name pins_over} $split_nets {
  set net [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $split_loads} {
    puts "eco_split: $name has $pins_over pins over the limit and [llength $loads] loads, left as it is"
    continue
  }
  set points {}
  foreach load $loads {
    set iterm [sta::sta_to_db_pin $load]
    set location [[$iterm getInst] getLocation]
    lappend points [list $iterm [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]]]
  }
  set count [expr {int(ceil(double([llength $loads]) / $split_loads))}]
  foreach group [hqr_split_groups $points $count] {
    lassign $group centre members
    if {[llength $members] == 0} {
      continue
    }
    # The resizer's insert_buffer crashed here in the detailed placer's
    # legality check (SIGFPE in pointOffMacro), so the buffer is made by odb.
    # The incremental global router and the timer follow odb's edits.
    set buffer hqr_split_$split_count
    set db_net [$block findNet $name]
    set inst [odb::dbInst_create $block $split_master $buffer]
    set buffered [odb::dbNet_create $block ${buffer}_net]
    $buffered setSigType SIGNAL
    [$inst findITerm A] connect $db_net
    [$inst findITerm Y] connect $buffered
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $buffered
    }
    lassign $centre cx cy
    $inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    $inst setPlacementStatus PLACED
    puts [format "eco_split: %s, %d loads to %s at (%.2f, %.2f)" $name [llength $members] $buffer {*}$centre]
    incr split_count
  }
}
puts "eco_split: [dict size $split_nets] nets over the slew limit, $split_count buffers inserted"
