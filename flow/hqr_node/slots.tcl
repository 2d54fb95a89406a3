# DATAPATH SLOTS
# The slot script places the bit-sliced registers legally and FIRM, so global
# placement builds the logic around them; release_slots.tcl frees them again
# for repair and detailed placement.
set block [ord::get_db_block]
set cells $::env(OBJECTS_DIR)/slot_cells.txt
set dump [open $cells w]
puts $dump "dbu [$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $dump "row [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    puts $dump "fixed [$box xMin] [$box yMin] [$box xMax]"
  } elseif {[string match SDFH* [$master getName]]} {
    puts $dump "flop [$inst getName] [$master getWidth]"
  }
}
close $dump

set slots $::env(OBJECTS_DIR)/slots
exec python3 $::env(HQR_SCRIPTS)/slots.py place --plan $::env(OBJECTS_DIR)/tile_plan.json \
  --cells $cells --out $slots >@ stdout

set placed [open $slots.txt]
while {[gets $placed line] >= 0} {
  lassign [split $line] name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
close $placed
