set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)

# CORNERS
define_corners SS TT FF
foreach {corner group} {SS SLOW TT TYPICAL FF FAST} {
  foreach lib $::env(${group}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)_$corner.spef
}

# SIGN-OFF VIEW OF THE MODE
# scan_en is held by case analysis, and the port budgets count from the mean
# clock arrival of the built tree, as in sign-off's own sessions.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/$design/$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
