# COMMON
export PLATFORM = asap7
export HQR_SCRIPTS = flow/scripts
export SYNTH_HDL_FRONTEND = slang

# LVT gives the flops and the clock buffers; SLVT is counted and capped by vt_mix.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export HQR_SLVT_MAX_PCT = 32

# Synthesis maps at the slow corner; every later step times slow and fast.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HQR_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HQR_FAST_MACRO_LIBS)
# Only for the tile's timing views: sign-off asks every macro for a typical one too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(HQR_TYPICAL_MACRO_LIBS)
export ADDITIONAL_LIBS = $(HQR_SLOW_MACRO_LIBS)

# SYNTHESIS
# ABC's area script, which maps for delay, against its speed script on the same
# node RTL after placement at SS: worst slack -89 against -118 ps, total
# negative slack -2.4 against -31.7 ns, and 6% less placed area.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_SCRIPT = $(HQR_SCRIPTS)/synth.tcl

# FLOORPLAN
# The timing repair that ORFS runs on the bare netlist, without wires, is
# slow and undone by placement; the synthesis buffers go instead.
export REMOVE_ABC_BUFFERS = 1
export ROUTING_LAYER_ADJUSTMENT = 0.25
export POST_FLOORPLAN_TCL = $(HQR_SCRIPTS)/scan_swap.tcl
export HQR_SCAN_CELL = SDFHx1_ASAP7_75t_L
export TIE_SEPARATION = 0

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HQR_SCRIPTS)/scan_stitch.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CTS
export PRE_CTS_TCL = $(HQR_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HQR_SCRIPTS)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Repair after global routing may take SLVT again, so the share is capped there too.
export POST_GLOBAL_ROUTE_TCL = $(HQR_SCRIPTS)/vt_mix.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# FINISH
export SKIP_REPORT_METRICS = 0
