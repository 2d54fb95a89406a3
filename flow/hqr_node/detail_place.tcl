# SUPPLIES OF NEW CELLS
global_connect

# SLOT REPORT
set block [ord::get_db_block]
set cells $::env(OBJECTS_DIR)/slot_positions.txt
set dump [open $cells w]
puts $dump "dbu [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $dump "at [$inst getName] $x $y"
  }
}
close $dump
exec python3 $::env(HQR_SCRIPTS)/slots.py report --slots $::env(OBJECTS_DIR)/slots.txt \
  --cells $cells --out $::env(REPORTS_DIR)/slots.rpt >@ stdout
