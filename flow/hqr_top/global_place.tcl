# RELEASE PORT REGISTERS
set block [ord::get_db_block]
set held [open $::env(OBJECTS_DIR)/port_regs.txt]
while {[gets $held line] >= 0} {
  [$block findInst $line] setPlacementStatus PLACED
}
close $held

# SUPPLIES OF NEW CELLS
global_connect
