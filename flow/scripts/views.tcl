# TILE VIEWS
# One corner per session: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without drivers (::hqr_views), because
# write_timing_model folds the clock port's driver into every arc.
set corner $::env(HQR_VIEW_CORNER)
set stage $::env(HQR_VIEW_STAGE)
set views $::env(HQR_VIEWS_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::hqr_views 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(HQR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
