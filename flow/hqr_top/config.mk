# COMMON
export DESIGN_NAME = hqr_top
export HQR_DESIGN_JSON ?= designs/hqr_top.json
export VERILOG_FILES = $(shell python3 flow/scripts/design_files.py $(HQR_DESIGN_JSON))
export SDC_FILE = constraints/hqr_top/func.sdc
export HQR_SDC = constraints/hqr_top/func.sdc

# The tile comes in as its abstract, one Liberty view per corner.
export HQR_NODE_VIEWS ?= build/views/hqr_node
export HQR_NODE_GDS ?= build/orfs/results/asap7/hqr_node/base/6_final.gds
export HQR_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export HQR_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(HQR_NODE_VIEWS)/hqr_node.lef $(HQR_SRAM_LEF)
export HQR_SLOW_MACRO_LIBS = $(HQR_NODE_VIEWS)/hqr_node_slow.lib $(HQR_SRAM_LIB)
export HQR_FAST_MACRO_LIBS = $(HQR_NODE_VIEWS)/hqr_node_fast.lib $(HQR_SRAM_LIB)
export HQR_TYPICAL_MACRO_LIBS = $(HQR_NODE_VIEWS)/hqr_node_typical.lib $(HQR_SRAM_LIB)
include flow/common.mk

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_BLACKBOXES = hqr_node

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/hqr_top/floorplan.tcl
export FOOTPRINT_TCL = flow/scripts/place_pins.tcl
export MACRO_PLACEMENT_TCL = flow/hqr_top/macros.tcl
export PDN_TCL = flow/hqr_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export HQR_SCAN_CHAINS = clk 32 5 reg_clk 37 1
export HQR_SCAN_SYNC = ^(.*_sync)\.meta_reg$$

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = flow/hqr_top/port_regs.tcl
export POST_GLOBAL_PLACE_TCL = flow/hqr_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/hqr_top/detail_place.tcl
# Repair aims 15% under the slew limit: run top-7 reached sign-off with 16
# pins at up to 367 ps (SS) against 320, behind repair buffers on long nets.
export SLEW_MARGIN = 15

# CTS
# SRAM clock pins are hung on the register tree after it is built.
export HQR_SRAM_MASTERS = fakeram_*
export HQR_SRAM_LEAVES = *hqr_clk_tap*
# Clock arrival at the tile's registers after its clock pin, at SS, on the
# signed tile (run node-8, sign-off's clock arrival figure: 251 ps; the tile's
# slow view gives its clock tree 206 to 267 ps). Run node-4 read 263 ps.
export HQR_TILE_INSERTION_PS = 251
# The top's registers are balanced this much ahead of the tiles' mean, since
# the tiles' latest registers reach the 600 ps limit first.
export HQR_TOP_EARLY_PS = 20
# Buffers 120 um apart in the region trees under the trunk (flow/hqr_top/trunk.tcl):
# the builder's own spacing put a BUFx8 every 23 to 46 um and gave 1.5 ns of
# insertion across the die (run top-4).
export CTS_BUF_DISTANCE = 120
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = flow/hqr_top/pre_cts.tcl
export POST_CTS_TCL = flow/hqr_top/post_cts.tcl
# Setup repair keeps the buffers that slew repair put in, here and after global
# routing. In run top-9 it took 21 of them off the scan inputs of the tiles,
# for 0.8 ps, and left those pins at up to 467 ps of slew against 320.
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
# Clock nets on M6 and M7, as the tree was built for.
export MIN_CLK_ROUTING_LAYER = M6
# Hold repair after global routing (flow/hqr_top/pre_global_route.tcl): to
# 10 ps, above the ECO's 9, and at most 1% of the instances in buffers
# (about 780; top-13 took 624 here, top-14's first try 325 before it
# looped on one endpoint).
export PRE_GLOBAL_ROUTE_TCL = flow/hqr_top/pre_global_route.tcl
export HQR_GRT_HOLD_MARGIN = 10
export HQR_GRT_HOLD_BUFFER_PCT = 1.0

# FINISH
# The tiles' layout is merged from the tile's own stream; the SRAMs have an
# abstract only.
export ADDITIONAL_GDS = $(HQR_NODE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = flow/hqr_top/pre_final_report.tcl
# ECO
# Hold repair in the top's ECO (flow/hqr_top/eco_hold_finish.tcl): the
# resizer's buffers at most 1% of the instances, then a chain of BUFx2 (about
# 15 ps each at FF on the placed top, counted as 12) before each endpoint
# still under the margin whose setup slack keeps 60 ps for each buffer.
export HQR_ECO_HOLD_BUFFER_PCT = 1.0
export HQR_ECO_HOLD_BUFFER_PS = 12
export HQR_ECO_HOLD_SETUP_PS = 60
# Clock leaf nets whose sinks read more than this at SS get a copy of their
# driver beside those sinks (flow/hqr_top/eco_clock_fix.tcl); sign-off's limit
# is 60 ps at TT, which on top-14 read about 6% below SS.
export HQR_ECO_CLOCK_SLEW_PS = 60
