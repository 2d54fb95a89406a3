read_db $::env(PROBE_ODB)

# ROW FILL
# Rows are filled as at the end of the flow, so that the deck sees abutting
# wells. Each threshold flavour takes its own fillers.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers

write_def $::env(PROBE_DEF)
