# RELEASE SLOTS
set block [ord::get_db_block]
set placed [open $::env(OBJECTS_DIR)/slots.txt]
while {[gets $placed line] >= 0} {
  [$block findInst [lindex [split $line] 0]] setPlacementStatus PLACED
}
close $placed

# SUPPLIES OF NEW CELLS
# Port buffers and the placer's repairs come after the grid was connected.
global_connect
