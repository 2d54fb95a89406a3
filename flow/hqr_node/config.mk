# COMMON
export DESIGN_NAME = hqr_node
export HQR_DESIGN_JSON ?= designs/hqr_node.json
export VERILOG_FILES = $(shell python3 flow/scripts/design_files.py $(HQR_DESIGN_JSON))
export SDC_FILE = constraints/hqr_node/func.sdc
export HQR_SDC = constraints/hqr_node/func.sdc
include flow/common.mk
# Wire estimates scaled to the tile's extraction (see the script).
export LAYER_PARASITICS_FILE = flow/hqr_node/layer_rc.tcl

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/hqr_node/floorplan.tcl
export FOOTPRINT_TCL = flow/scripts/place_pins.tcl
export PDN_TCL = flow/hqr_node/pdn.tcl
export MAX_ROUTING_LAYER = M5
export HQR_UTILISATION = 0.58
# Cell area over the scan netlist's, measured on the node synthesised with the
# area script: 0.4% once placed and 6.3% after the tree and its repair.
export HQR_PLACE_GROWTH = 0.004
export HQR_GROWTH = 0.063
export HQR_SCAN_CHAINS = clk 0 4

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/hqr_node/slots.tcl
# The fanout limit is set for global placement's timing-driven repair alone,
# which builds the buffer trees: on run node-7 three tree nets kept 79 to 105
# loads each, up to 379 ps of slew after routing. The limit stays out of the
# SDC, since sign-off would then hold every routed net to it.
export PRE_GLOBAL_PLACE_TCL = flow/hqr_node/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/hqr_node/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/hqr_node/detail_place.tcl
# Repair aims 15% under the slew limit: run node-4 reached sign-off with 40 to
# 63 pins at up to 379 ps against 320.
export SLEW_MARGIN = 15

# CTS
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# The free register tree is delayed to the gated branches' arrival after the tree.
export HQR_BALANCE_CLOCK = 1
# Setup repair after the tree and after global routing keeps a margin. On
# run node-4's paths the scaled wire estimate still reads 8 ps (median) to
# 24 ps (the pivot read) better than sign-off's extraction.
export SETUP_SLACK_MARGIN = 20

# ROUTING
# Run node-6's detailed route reached one marker by its 12th iteration and then
# spent five more on it; stop after 20 and judge what remains.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISH
