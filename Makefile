FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := build/orfs
STAMPS := build/stamps
PYTHON := python3

LEVELS := hqr_node hqr_top
hqr_node_JSON ?= designs/hqr_node.json
hqr_top_JSON ?= designs/hqr_top.json

# The platform sets DONT_USE_CELLS itself, so it is given here on the command
# line. DFFHQx4 has no scan twin; the ICGs are instantiated, never inferred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDFL*

# The signed database of each level: both are their ECO variants.
hqr_node_SIGNED ?= eco
hqr_top_SIGNED ?= eco
signed = $(WORK_HOME)/results/asap7/$(1)/$($(1)_SIGNED)
signed_goal = $(if $(filter eco,$($(1)_SIGNED)),$(1)-eco,$(1)-final)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  HQR_DESIGN_JSON=$($(1)_JSON) HQR_NODE_VIEWS=$(views) DONT_USE_CELLS='$(DONT_USE)' \
  HQR_NODE_GDS=$(call signed,hqr_node)/6_final.gds
results = $(WORK_HOME)/results/asap7/$(1)/base
reports = $(WORK_HOME)/reports/asap7/$(1)/base

.PHONY: all ci ci-place check-floorplan signoff clean FORCE
all: hqr_node-final hqr_top-final

# STAGE INPUTS
# Each stage hashes its own inputs and the stamp of the stage before, and
# reruns only when that hash changes.
synth_inputs = $$(shell $(PYTHON) flow/scripts/design_files.py $$($(1)_JSON)) $$($(1)_JSON) \
  flow/scripts/synth.tcl constraints/$(1)/*.sdc flow/common.mk\#SYNTHESIS flow/$(1)/config.mk\#SYNTHESIS
floorplan_inputs = $($(1)_plan) flow/scripts/place_pins.tcl \
  flow/scripts/scan_swap.tcl $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl) \
  flow/common.mk\#FLOORPLAN flow/$(1)/config.mk\#FLOORPLAN
place_inputs = flow/scripts/scan_stitch.tcl flow/scripts/slots.py $$(wildcard flow/$(1)/slots.tcl flow/$(1)/port_regs.tcl \
  flow/$(1)/pre_global_place.tcl flow/$(1)/global_place.tcl flow/$(1)/detail_place.tcl) flow/common.mk\#PLACEMENT flow/$(1)/config.mk\#PLACEMENT
cts_inputs = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/vt_mix.tcl flow/scripts/balance_clock.tcl \
  flow/scripts/scan_order.tcl \
  $$(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl flow/$(1)/sram_clock.tcl flow/$(1)/balance_top.tcl flow/$(1)/trunk.tcl \
    flow/$(1)/scan_tail.tcl) \
  flow/common.mk\#CTS flow/$(1)/config.mk\#CTS
route_inputs = flow/scripts/vt_mix.tcl $$(wildcard flow/$(1)/pre_global_route.tcl) flow/common.mk\#ROUTING flow/$(1)/config.mk\#ROUTING
final_inputs = $$(wildcard flow/$(1)/pre_final_report.tcl) flow/common.mk\#FINISH flow/$(1)/config.mk\#FINISH
common_inputs = flow/common.mk\#COMMON flow/$(1)/config.mk\#COMMON $(wildcard flow/$(1)/layer_rc.tcl)

hqr_node_plan := flow/scripts/tile_plan.py
hqr_top_plan := flow/scripts/top_plan.py

synth_result = 1_synth.odb
floorplan_result = 2_floorplan.odb
place_result = 3_place.odb
cts_result = 4_cts.odb
route_result = 5_route.odb
final_result = 6_final.odb

synth_steps = do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps = do-floorplan
place_steps = do-place
cts_steps = do-cts
route_steps = do-route
final_steps = do-finish do-gds

# TILE VIEWS
# The top reads the tile as a macro, one Liberty view per corner, each written
# in a session of its own. Hand-off views come from the final database; an
# earlier stage (HQR_NODE_VIEW_STAGE=3_place) lets the top start sooner.
HQR_NODE_VIEW_STAGE ?= 6_final
views ?= build/views/hqr_node
node_views := $(views)/hqr_node.lef $(views)/hqr_node_slow.lib $(views)/hqr_node_typical.lib $(views)/hqr_node_fast.lib

# write_timing_model gives the input pins no slew limit, so the top's repair
# left 53 fF wires into the tiles' scan inputs unbuffered (run top-8, 777 ps).
# Each view's inputs get the 320 ps limit of the tile's own cells.
HQR_NODE_INPUT_SLEW_PS ?= 320

# The final views come from the signed tile, earlier ones from the base flow.
view_variant := $(if $(filter 6_final,$(HQR_NODE_VIEW_STAGE)),$(hqr_node_SIGNED),base)

$(views)/hqr_node.lef: $(WORK_HOME)/results/asap7/hqr_node/$(view_variant)/$(HQR_NODE_VIEW_STAGE).odb \
  flow/scripts/views.tcl flow/scripts/view_limits.py constraints/hqr_node/*.sdc
	$(foreach corner,slow typical fast,$(call orfs,hqr_node) FLOW_VARIANT=$(view_variant) run RUN_SCRIPT=flow/scripts/views.tcl \
	  HQR_VIEW_CORNER=$(corner) HQR_VIEW_STAGE=$(HQR_NODE_VIEW_STAGE) HQR_VIEWS_DIR=$(views) && \
	  $(PYTHON) flow/scripts/view_limits.py $(views)/hqr_node_$(corner).lib \
	  --max-transition-ps $(HQR_NODE_INPUT_SLEW_PS) &&) true
$(views)/hqr_node_slow.lib $(views)/hqr_node_typical.lib $(views)/hqr_node_fast.lib: $(views)/hqr_node.lef

.PHONY: hqr_node-views
hqr_node-views: $(views)/hqr_node.lef
hqr_top_synth_inputs := $(node_views)

# CORRECTED TILE VIEWS
# Copies of the views above whose outputs have no capacitance
# (flow/scripts/view_outputs.py), which the top's ECO reads: on top-13, hold
# from the tiles' reflector outputs into the store SRAMs read 23.5 ps better
# through the views than on flat timing, and the capacitance was taken for
# the cause. write_timing_model's arcs count on that capacitance, though
# (its table at the pin's capacitance is the output's arrival), and the
# better hold came from the arcs' latest paths and the input margins' missing
# derates (SIGN-OFF TILE VIEWS below). Without it the arcs are early by the
# tile's own output net: at SS on release 1.0, u_node_3/refl_data[5]'s buffer
# drove 12.7 fF flat and the arc 0.7 fF (runs/boundary_path.tcl), and these
# copies were 63 ps optimistic for setup at the south outputs on average. The
# views above stay the input of the top's stages up to the route and these of
# its ECO, since changing either reruns those stages (open: one set of views
# for every stage); the top's sign-off and the hand-off read the sign-off views.
corrected_views ?= build/views/hqr_node_corrected
corrected_node_views := $(node_views:$(views)/%=$(corrected_views)/%)

$(corrected_views)/hqr_node_%.lib: $(views)/hqr_node_%.lib flow/scripts/view_outputs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/view_outputs.py $< $@
$(corrected_views)/hqr_node.lef: $(views)/hqr_node.lef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: hqr_node-corrected-views
hqr_node-corrected-views: $(corrected_node_views)

# SIGN-OFF TILE VIEWS
# The views that the top's sign-off and the hand-off read, one corner a
# session, from the tile's own sign-off outputs with sign-off's libraries
# (flow/scripts/signoff_views.tcl, flow/scripts/view_margins.py):
# - input margins with the SDC's derates, which write_timing_model leaves out
#   (18 to 22 ps of setup and of hold at SS, 10 to 12 at FF);
# - each input at the transition that the top gives it, without a driving
#   cell: the medians over the eight copies' pins of top-14's routed
#   database before its ECO, from sign-off's extraction at each corner
#   (runs/view_context.tcl and .py; release 1.0's top gave the tiles' scan
#   inputs 12.6 ps at SS, top-14 62.7);
# - the outputs keep their capacitance, on which write_timing_model's arcs
#   count (its table at the pin's capacitance is the output's arrival with the
#   tile's own net, which view_margins.py checks on every arc).
# A Liberty arc has one delay table for setup and hold. At SS and TT, where
# setup binds, each clock-to-output arc follows the output's latest path; at
# FF, where hold binds and setup has over 200 ps at every tile pin, its
# earliest (6 to 10 ps sooner). Flat timing judges both at every corner.
# Against flat timing of release 1.0 (make handoff-boundary) these views are
# within 11 ps on average of every pin group's setup at SS and hold at FF,
# where the corrected views were 63 ps optimistic for setup at the south
# outputs and 14 ps for hold on the chain.
signoff_views ?= build/views/hqr_node_signoff
signoff_node_views := $(signoff_views)/hqr_node.lef $(foreach corner,slow typical fast,$(signoff_views)/hqr_node_$(corner).lib)
VIEW_BLOCK ?= build/signoff/hqr_node
VIEW_SLEWS_SS ?= clk 62.7 chain_in_* 16.5 rows_* 70.7 rst_n 48.3 scan_in* 62.7 scan_en 101.9
VIEW_SLEWS_TT ?= clk 56.8 chain_in_* 11.1 rows_* 44.7 rst_n 31.0 scan_in* 46.1 scan_en 78.7
VIEW_SLEWS_FF ?= clk 54.7 chain_in_* 8.3 rows_* 31.5 rst_n 22.4 scan_in* 39.2 scan_en 64.6
VIEW_OUTPUTS_SS ?= latest
VIEW_OUTPUTS_TT ?= latest
VIEW_OUTPUTS_FF ?= earliest
view_scripts := flow/scripts/signoff_views.tcl flow/scripts/view_margins.py flow/scripts/view_limits.py \
  signoff/checks/common.tcl constraints/hqr_node/*.sdc

# The settings above reach the views through a stamp that changes with them.
view_settings := build/stamps/hqr_node/signoff_views
$(view_settings): FORCE
	$(PYTHON) flow/scripts/stamp.py $@ --var 'SS=$(VIEW_SLEWS_SS) $(VIEW_OUTPUTS_SS)' \
	  --var 'TT=$(VIEW_SLEWS_TT) $(VIEW_OUTPUTS_TT)' --var 'FF=$(VIEW_SLEWS_FF) $(VIEW_OUTPUTS_FF)' \
	  --var 'INPUT_SLEW=$(HQR_NODE_INPUT_SLEW_PS)'

# $(1) corner, $(2) its view's name
define signoff_view_rule
$(signoff_views)/hqr_node_$(2).lib: $(VIEW_BLOCK)/layout/final.v $(VIEW_BLOCK)/parasitics/$(1).spef $(view_scripts) \
  $(view_settings)
	@mkdir -p $$(@D)
	VIEW_CORNER=$(1) VIEW_BLOCK=$(VIEW_BLOCK) VIEW_OUT=$$@.model VIEW_MARGINS=$$@.margins.csv \
	  VIEW_ARRIVALS=$$@.arrivals.csv VIEW_SLEWS='$(VIEW_SLEWS_$(1))' CHECK_OUT=$(signoff_views)/check \
	  sta -no_splash -threads $(NUM_CORES) -exit flow/scripts/signoff_views.tcl > $$@.log
	$(PYTHON) flow/scripts/view_margins.py $$@.model $$@.margins.csv $$@.tmp --keep scan_en \
	  --arrivals $$@.arrivals.csv --outputs $(VIEW_OUTPUTS_$(1))
	$(PYTHON) flow/scripts/view_limits.py $$@.tmp --max-transition-ps $(HQR_NODE_INPUT_SLEW_PS)
	mv $$@.tmp $$@
endef
$(eval $(call signoff_view_rule,SS,slow))
$(eval $(call signoff_view_rule,TT,typical))
$(eval $(call signoff_view_rule,FF,fast))
$(signoff_views)/hqr_node.lef: $(views)/hqr_node.lef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: hqr_node-signoff-views
hqr_node-signoff-views: $(signoff_node_views)

# $(1) level, $(2) stage, $(3) stage before
define stage_rules
$(STAMPS)/$(1)/$(2): $(if $(3),$(STAMPS)/$(1)/$(3)) $($(1)_$(2)_inputs) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ $(if $(3),--after $(STAMPS)/$(1)/$(3)) \
	  --var 'DONT_USE=$(DONT_USE)' $(call common_inputs,$(1)) $(call $(2)_inputs,$(1)) $($(1)_$(2)_inputs)

$(call results,$(1))/$($(2)_result): $(STAMPS)/$(1)/$(2) $(if $(3),$(call results,$(1))/$($(3)_result))
	$(call orfs,$(1)) $($(2)_steps)

.PHONY: $(1)-$(2)
$(1)-$(2): $(call results,$(1))/$($(2)_result)
endef

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),synth,)) \
  $(eval $(call stage_rules,$(level),floorplan,synth)) \
  $(eval $(call stage_rules,$(level),place,floorplan)) \
  $(eval $(call stage_rules,$(level),cts,place)) \
  $(eval $(call stage_rules,$(level),route,cts)) \
  $(eval $(call stage_rules,$(level),final,route)))

# ECO
# Slew, setup and hold repair on a level's routed database, written as the
# flow variant eco beside base, then the stock final report and GDS of that
# variant: make hqr_node-eco, make hqr_top-eco.
HQR_ECO_SETUP_MARGIN ?= 15
HQR_ECO_HOLD_MARGIN ?= 10
# Nets that the ECO reroutes from the start, by one pin of each, with every
# other net held (HELD NETS in flow/scripts/eco.tcl). Node-8's detailed route
# ended on one short on M4 between VSS and this gated bank's clock root.
hqr_node_ECO_REROUTE_PINS ?= clkbuf_0_u_columns.rz_bank_b[21].gated/Y
# At the top, top-14's ECOs (margin 9 ps, 6,342 nets to route) stopped with
# DRT-1231 on pins whose nets no edit had touched: the first in its first
# route iteration on g_store[1].u_store.miss_seen_reg/SE, the second, which
# rerouted that net, in its third on g_feeder[2]...g_entry[2].entry[16]_reg/SI.
# Each such pin's net is rerouted from the start, as the kit's notes advise
# for this error. (Top-13's ECOs, up to the fourth at 2c4336d, rerouted the
# net of g_feeder[1].u_feeder.g_entry[2].entry[58]_reg/SI for the same error.)
hqr_top_ECO_REROUTE_PINS ?= g_store[1].u_store.miss_seen_reg/SE \
  g_feeder[2].u_feeder.g_entry[2].entry[16]_reg/SI
# Nets beside the changed ones stay ordinary routed nets within this ring
# (um), and every other net is held (HELD NETS in flow/scripts/eco.tcl). The
# tile holds every net, since a ring made its route fail. The top keeps every
# net ordinary (HELD NETS in flow/hqr_top/eco.tcl), whatever the ring, which
# must only be above 0 there.
hqr_node_ECO_RING ?= 0
hqr_top_ECO_RING ?= 1.5
# The tile's ECO swaps threshold flavours only, for a miss of a few
# picoseconds, and applies the swaps to the routed database without routing
# (flow/scripts/eco_vt.tcl, flow/scripts/eco_apply.tcl).
hqr_node_ECO_SCRIPT ?= flow/scripts/eco_vt.tcl
hqr_top_ECO_SCRIPT ?= flow/hqr_top/eco.tcl
# The top's ECO script is the levels' ECO with its clock fixes
# (flow/hqr_top/eco_clock_fix.tcl) and its far clock gate clones moved first
# (flow/hqr_top/eco_gate_clones.tcl) and its hold repair capped and finished
# by buffer chains (flow/hqr_top/eco_hold_finish.tcl, settings in
# flow/hqr_top/config.mk, ECO), and it reads the corrected views.
hqr_top_ECO_INPUTS ?= flow/scripts/eco.tcl flow/hqr_top/eco_clock_fix.tcl flow/hqr_top/eco_gate_clones.tcl \
  flow/hqr_top/eco_hold_finish.tcl \
  flow/hqr_top/config.mk\#ECO $(corrected_node_views)
hqr_top_ECO_VIEWS ?= $(corrected_views)
# A clock gate clone farther than this (um) from its leaf buffer moves to a
# clk leaf within it (top-13: one clone 280 um away, 349 ps of clock slew).
hqr_top_ECO_GATE_REACH ?= 60
# A tile net still over the slew limit after the swaps is split among
# buffers by flow/scripts/eco_split.tcl, and only the nets that changed are
# routed again (run node-7: one placement buffer drove 105 loads at 379 ps).
hqr_node_ECO_SPLIT ?= 1
hqr_top_ECO_SPLIT ?=
# The top's ECO repairs slew and hold only: its setup meets the flow's
# margin (run top-12: +7.5 ps), and a setup margin of 15 ps would edit paths
# across the die for little gain.
hqr_top_ECO_REPAIR ?= design hold
# The top's hold margin is smaller: at 10 ps its repair worked on 232
# endpoints and left 456 cells new or changed on top-12, whose misses lie on
# 52 endpoints of one SRAM; unchanged nets keep their extracted parasitics.
# At 4 ps the repair ended at +4.2 ps estimated and the routed ECO read -0.91
# ps at FF on one of those endpoints (top-12), so the routed wires take about
# 5 ps. At 8 ps top-13's repair took 199 endpoints and 366 buffers, and its
# route of 2,358 nets stopped on DRT-1231 after 70 min. At 6 ps (top-13's
# third ECO, 414 endpoints, 278 buffers) sign-off read -0.87 ps at FF on 4
# endpoints of feeder 3's SRAM, so the routed wires took 6.9 ps there; 9 ps
# leaves about 2 ps beyond that.
hqr_top_ECO_HOLD_MARGIN ?= 9
eco_hold_margin = $(or $($(1)_ECO_HOLD_MARGIN),$(HQR_ECO_HOLD_MARGIN))
eco_inputs = $($(1)_ECO_SCRIPT) flow/scripts/vt_mix.tcl flow/scripts/eco_apply.tcl \
  $(if $($(1)_ECO_SPLIT),flow/scripts/eco.tcl flow/scripts/eco_split.tcl) $($(1)_ECO_INPUTS)
eco_views = $(if $($(1)_ECO_VIEWS),HQR_NODE_VIEWS=$($(1)_ECO_VIEWS))
eco_results = $(WORK_HOME)/results/asap7/$(1)/eco

# A file section (FILE#NAME) is stamped, and its file is the prerequisite;
# the list is expanded after eval has read the rule, where '#' would open a
# comment.
hash := \#
eco_prereqs = $(subst $(hash)ECO,,$(call eco_inputs,$(1)))

define eco_rules
$(STAMPS)/$(1)/eco: $(STAMPS)/$(1)/final $$(call eco_prereqs,$(1)) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --after $(STAMPS)/$(1)/final --var 'DONT_USE=$(DONT_USE)' \
	  --var 'MARGINS=$(HQR_ECO_SETUP_MARGIN) $(call eco_hold_margin,$(1))' --var 'REROUTE=$($(1)_ECO_REROUTE_PINS)' \
	  --var 'RING=$($(1)_ECO_RING)' $(if $($(1)_ECO_REPAIR),--var 'REPAIR=$($(1)_ECO_REPAIR)') \
	  $(if $($(1)_ECO_GATE_REACH),--var 'GATE_REACH=$($(1)_ECO_GATE_REACH)') $(call eco_inputs,$(1))

$(call eco_results,$(1))/6_final.odb: $(STAMPS)/$(1)/eco $(call results,$(1))/$(final_result)
	$(call orfs,$(1)) $(call eco_views,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$($(1)_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	  HQR_ECO_BASE=$(call results,$(1)) HQR_ECO_SETUP_MARGIN=$(HQR_ECO_SETUP_MARGIN) \
	  HQR_ECO_HOLD_MARGIN=$(call eco_hold_margin,$(1)) HQR_ECO_REROUTE_PINS='$($(1)_ECO_REROUTE_PINS)' \
	  HQR_ECO_REPAIR='$($(1)_ECO_REPAIR)' HQR_ECO_RING=$($(1)_ECO_RING) HQR_ECO_GATE_REACH=$($(1)_ECO_GATE_REACH)
	$(if $($(1)_ECO_SPLIT),$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_split \
	  HQR_ECO_BASE=$(call results,$(1)) HQR_ECO_DB=$(call eco_results,$(1))/6_1_fill.odb HQR_ECO_REPAIR=split \
	  HQR_ECO_REROUTE_PINS='$($(1)_ECO_REROUTE_PINS)' HQR_ECO_RING=$($(1)_ECO_RING) \
	  HQR_ECO_SETUP_MARGIN=$(HQR_ECO_SETUP_MARGIN) HQR_ECO_HOLD_MARGIN=$(call eco_hold_margin,$(1)))
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs,$(1)) $(call eco_views,$(1)) FLOW_VARIANT=eco do-6_report do-gds
$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb

.PHONY: $(1)-eco
$(1)-eco: $(call eco_results,$(1))/6_final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# CI
# Sign-off's function groups and the model's tests, the node through placement
# with its floorplan check, and the early constraint checks of both levels: the
# node on its placed database, the top on its netlist, synthesised against
# the placed tile's views.
# The four groups share nothing and run side by side; the flow takes
# CI_FLOW_CORES of the machine and the function groups the rest.
CI_FLOW_CORES ?= 4
ci:
	$(MAKE) -j4 --output-sync=target ci-function-node ci-function-top ci-model ci-flow

.PHONY: ci-function-node ci-function-top ci-model ci-flow
ci-function-node:
	signoff run signoff/hqr_node.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_hqr_node

ci-function-top:
	signoff run signoff/hqr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_hqr_top

ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) tests/flow/test_view_outputs.py
	$(PYTHON) tests/flow/test_view_margins.py
	$(PYTHON) tests/flow/test_spef_ports.py
	tests/xcheck/run.sh
	tests/unit/run.sh

# ORFS takes its steps in the order given, so the flow's makes run serially.
ci-flow:
	$(MAKE) -j1 ci-place check-floorplan NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/hqr_node.toml --early $(call results,hqr_node)/$(place_result)
	$(MAKE) -j1 hqr_top-synth HQR_NODE_VIEW_STAGE=3_place NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/hqr_top.toml --early $(call results,hqr_top)/1_2_yosys.v

# SIGN-OFF
# Every level to GDS, the sign-off command at each with the tile's sign-off
# views written between them, then the project's own checks.
# It runs for hours, outside CI. The top's whole run took 2 h 32 min at 12
# cores (top-13, fourth ECO), most of it in drc's windows and routing's strips.
SIGNOFF_JOBS ?= 12
# SIGNOFF_FLAGS=--release holds both runs to the release bars (nothing open).
SIGNOFF_FLAGS ?=
# The floorplan checks' make is named through a variable of its own: make runs
# a recipe line that names $(MAKE) itself even under -n, and this recipe is
# one shell line, so 'make -n signoff' ran both sign-off runs.
signoff_make = $(MAKE)
signoff: $(call signed_goal,hqr_node) $(call signed_goal,hqr_top) signoff/hqr_top.bumps.toml $(corrected_node_views)
	status=0; \
	signoff run signoff/hqr_node.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(signoff_make) hqr_node-signoff-views NUM_CORES=$(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/hqr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff/checks/run_all.sh || status=1; \
	$(signoff_make) check-floorplan-hqr_node check-floorplan-hqr_top CHECK_STAGE=6_final || status=1; \
	exit $$status

# The top's supply feed points at its bump sites, from its final database.
signoff/hqr_top.bumps.toml: $(call results,hqr_top)/$(final_result) flow/scripts/bump_sources.py
	openroad -no_splash -exit -python flow/scripts/bump_sources.py --odb $< --layer M9 --out $@

# The node's global placement, held to its constraints, macros and supplies.
ci-place: $(call results,hqr_node)/$(place_result)
	$(call orfs,hqr_node) run RUN_SCRIPT=flow/scripts/ci_check.tcl HQR_CHECK_ODB=3_3_place_gp.odb

check-floorplan: check-floorplan-hqr_node

# CHECK_STAGE=6_final judges the routed database, wires' layers included.
CHECK_STAGE ?= 3_place
# After the tree the chains are reordered, and the placement's order is kept
# beside the new one.
chains_report = $(or $(if $(filter 3_place,$(CHECK_STAGE)),$(wildcard $(call reports,$(1))/scan_chains_place.json)),$(call reports,$(1))/scan_chains.json)
check-floorplan-%: $(WORK_HOME)/results/asap7/%/base/$(CHECK_STAGE).odb
	openroad -no_splash -exit -python flow/scripts/check_floorplan.py --level $* \
	  --odb $(call results,$*)/$(CHECK_STAGE).odb --config flow/$*/config.mk \
	  --chains $(call chains_report,$*) $(if $(filter hqr_node,$*),--slots $(call reports,$*)/slots.rpt)

# TIMING TRIAGE
# The worst setup paths at the slow corner, by unit and logic depth.
PATHS_STAGE ?= 3_place
paths-%: $(WORK_HOME)/results/asap7/%/base/$(place_result)
	$(call orfs,$*) run RUN_SCRIPT=flow/scripts/worst_paths.tcl \
	  HQR_CHECK_ODB=$(PATHS_STAGE).odb HQR_CHECK_SDC=$(PATHS_STAGE).sdc

clean:
	rm -rf $(WORK_HOME) $(STAMPS)

FORCE:

# CLOCK TRIAGE
# Clock arrivals of gated and free registers on a database after the tree.
CLOCK_STAGE ?= 4_1_cts
clocks-%:
	$(call orfs,$*) run RUN_SCRIPT=flow/scripts/clock_report.tcl \
	  HQR_CHECK_ODB=$(CLOCK_STAGE).odb HQR_CHECK_SDC=3_place.sdc

# Arrival at the tiles' clock pins and under each region tap of the top's trunk.
# On the routed top: make trunk-report CLOCK_STAGE=6_final TRUNK_SPEF=build/signoff/hqr_top/parasitics/SS.spef
TRUNK_SPEF ?=
.PHONY: trunk-report
trunk-report:
	$(call orfs,hqr_top) run RUN_SCRIPT=flow/scripts/trunk_report.tcl \
	  HQR_CHECK_ODB=$(CLOCK_STAGE).odb HQR_CHECK_SDC=3_place.sdc HQR_CHECK_SPEF=$(TRUNK_SPEF)
	$(if $(TRUNK_SPEF),$(PYTHON) flow/scripts/spef_caps.py $(TRUNK_SPEF) 'hqr_trunk_*')

# HAND-OFF
# Views for chip integration in build/handoff, from the final databases that
# sign-off judges. No flow stage runs here, so a missing database stops the
# build (make signoff builds both).
HANDOFF ?= build/handoff
hqr_node_HANDOFF_FROM ?= $(call signed,hqr_node)
hqr_top_HANDOFF_FROM ?= $(call signed,hqr_top)
HANDOFF_SIGNOFF ?= build/signoff
# The slot plan is written at the tile's floorplan, which the ECO keeps.
HANDOFF_SLOTS ?= $(WORK_HOME)/objects/asap7/hqr_node/base/slots.txt
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_tile_views := $(HANDOFF)/hqr_node/hqr_node.lef $(foreach corner,slow typical fast,$(HANDOFF)/hqr_node/hqr_node_$(corner).lib)

# $(1) level
define handoff_rules
handoff_$(1) := $(foreach kind,.odb .gds .v .pg.v _pins.csv $(handoff_corners:%=_%.spef) $(handoff_modes:%=_%.sdc),$(HANDOFF)/$(1)/$(1)$(kind))

# A database or stream is copied only when it differs, so the views behind it
# are rebuilt exactly when the layout changed.
$(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/$(1).%: FORCE
	@test -s $($(1)_HANDOFF_FROM)/6_final.$$* || { echo "handoff: $($(1)_HANDOFF_FROM)/6_final.$$* is missing"; exit 1; }
	@test ! $($(1)_HANDOFF_FROM)/6_final.odb -nt $($(1)_HANDOFF_FROM)/6_final.gds || { echo "handoff: $(1)'s GDS is older than its database"; exit 1; }
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@cmp -s $($(1)_HANDOFF_FROM)/6_final.$$* $$@ || cp -v $($(1)_HANDOFF_FROM)/6_final.$$* $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(if $(filter hqr_top,$(1)),$(HANDOFF)/$(1)/$(1).lef) &: \
  $(HANDOFF)/$(1)/$(1).odb flow/scripts/handoff_netlist.tcl
	HANDOFF_ODB=$$< HANDOFF_OUT=$(HANDOFF)/$(1)/$(1) $(if $(filter hqr_top,$(1)),HANDOFF_LEF=1) \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/handoff_netlist.tcl > $(HANDOFF)/logs/$(1)_netlist.log

$(HANDOFF)/$(1)/$(1)_pins.csv: $(HANDOFF)/$(1)/$(1).odb flow/scripts/handoff_pins.py
	openroad -no_splash -exit -python flow/scripts/handoff_pins.py --odb $$< --out $$@

# Parasitics are sign-off's extraction when it ran on this very database, else
# the flow's RCX. ASAP7 has one rule set, so the corners' files are alike.
$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF)/$(1)/$(1).odb flow/scripts/handoff_spef.tcl
	if cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb $$< && \
	  $(foreach corner,$(handoff_corners),test -s $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef &&) true; then \
	  $(foreach corner,$(handoff_corners),cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
	  echo "sign-off extraction ($(HANDOFF_SIGNOFF)/$(1)/parasitics)" > $(HANDOFF)/$(1)/parasitics.txt; \
	else \
	  $(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/handoff_spef.tcl LOG_DIR=$(HANDOFF)/logs RUN_LOG_NAME_STEM=$(1)_rcx \
	    HANDOFF_ODB=$$< HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_SS.spef > /dev/null && \
	  cp $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_TT.spef && \
	  cp $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_FF.spef && \
	  echo "flow RCX, one extraction for every corner" > $(HANDOFF)/$(1)/parasitics.txt; \
	fi

# Each mode as sign-off reads it, with the port budgets' reference pins resolved.
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1)_SS.spef constraints/$(1)/%.sdc constraints/$(1)/*.sdc \
  flow/scripts/handoff_sdc.tcl $(if $(filter hqr_top,$(1)),$(handoff_tile_views))
	$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl LOG_DIR=$(HANDOFF)/logs RUN_LOG_NAME_STEM=$(1)_sdc_$$* \
	  HQR_NODE_VIEWS=$(HANDOFF)/hqr_node HANDOFF_MODE=$$* HANDOFF_ODB=$(HANDOFF)/$(1)/$(1).odb \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1) HANDOFF_OUT=$$@ > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The tile's LEF and Liberty are the SIGN-OFF TILE VIEWS, written from the
# tile's sign-off outputs, which must come from the hand-off's own database.
$(handoff_tile_views) &: $(HANDOFF)/hqr_node/hqr_node.odb $(signoff_node_views)
	@cmp -s $(VIEW_BLOCK)/layout/final.odb $< || { echo "handoff: $(VIEW_BLOCK) is not sign-off's run on $<"; exit 1; }
	$(foreach view,$(signoff_node_views),cp $(view) $(HANDOFF)/hqr_node/$(notdir $(view)) &&) true

$(HANDOFF)/hqr_node/hqr_node_slots.rpt: $(HANDOFF)/hqr_node/hqr_node.odb $(HANDOFF_SLOTS) flow/scripts/handoff_slots.py flow/scripts/slots.py
	openroad -no_splash -exit -python flow/scripts/handoff_slots.py --odb $< --slots $(HANDOFF_SLOTS) --out $@ > /dev/null

handoff_files := $(handoff_hqr_node) $(handoff_tile_views) $(HANDOFF)/hqr_node/hqr_node_slots.rpt \
  $(handoff_hqr_top) $(HANDOFF)/hqr_top/hqr_top.lef

# Tile pins timed through the tile's Liberty view and on flat timing of the
# sign-off outputs in func, at SS (setup binds) and FF (hold binds). Each flat
# session needs about 9 GB.
boundary_corners := SS:slow FF:fast
.PHONY: handoff-boundary
handoff-boundary: $(handoff_tile_views)
	mkdir -p $(HANDOFF)/boundary
	$(foreach pair,$(boundary_corners),$(foreach view,liberty flat,HANDOFF_VIEW=$(view) HANDOFF_CORNER=$(word 1,$(subst :, ,$(pair))) \
	  HANDOFF_LIBERTY=$(HANDOFF)/hqr_node/hqr_node_$(word 2,$(subst :, ,$(pair))).lib \
	  HANDOFF_OUT=$(HANDOFF)/boundary/$(view)_$(word 1,$(subst :, ,$(pair))).csv \
	  sta -no_splash -threads $(NUM_CORES) -exit flow/scripts/handoff_boundary.tcl \
	  > $(HANDOFF)/boundary/$(view)_$(word 1,$(subst :, ,$(pair))).log &&)) true
	$(foreach corner,SS FF,$(PYTHON) flow/scripts/handoff_boundary.py $(HANDOFF)/boundary/liberty_$(corner).csv \
	  $(HANDOFF)/boundary/flat_$(corner).csv > $(HANDOFF)/boundary/compare_$(corner).txt && \
	  echo "== $(corner)" && cat $(HANDOFF)/boundary/compare_$(corner).txt &&) true

.PHONY: handoff
handoff: $(handoff_files)
	@{ echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "hqr_node from $(hqr_node_HANDOFF_FROM), parasitics: $$(cat $(HANDOFF)/hqr_node/parasitics.txt)"; \
	  echo "hqr_top from $(hqr_top_HANDOFF_FROM), parasitics: $$(cat $(HANDOFF)/hqr_top/parasitics.txt)"; \
	  cd $(HANDOFF) && sha256sum $(handoff_files:$(HANDOFF)/%=%); } > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt
