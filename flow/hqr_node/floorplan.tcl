# TILE SIZE AND PINS
set plan $::env(OBJECTS_DIR)/tile_plan
exec python3 $::env(HQR_SCRIPTS)/tile_plan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --top $::env(DESIGN_NAME) \
  --lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --utilisation $::env(HQR_UTILISATION) \
  --growth $::env(HQR_GROWTH) \
  --scan-cell $::env(HQR_SCAN_CELL) \
  --out $plan >@ stdout
source $plan.tcl
