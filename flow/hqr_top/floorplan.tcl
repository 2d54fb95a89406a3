# DIE, MACROS AND PINS
set plan $::env(OBJECTS_DIR)/top_plan
exec python3 $::env(HQR_SCRIPTS)/top_plan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --top $::env(DESIGN_NAME) \
  --tile-lef $::env(HQR_NODE_VIEWS)/hqr_node.lef \
  --sram-lef $::env(HQR_SRAM_LEF) \
  --out $plan >@ stdout
source $plan.tcl
