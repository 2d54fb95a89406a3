FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := build/orfs
STAMPS := build/stamps
PYTHON := python3

LEVELS := hqr_node hqr_top
STAGES := synth floorplan place cts route final
hqr_node_JSON ?= designs/hqr_node.json
hqr_top_JSON ?= designs/hqr_top.json

# The platform sets DONT_USE_CELLS itself, so it is given here on the command
# line. DFFHQx4 has no scan twin; the ICGs are instantiated, never inferred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDFL*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  HQR_DESIGN_JSON=$($(1)_JSON) DONT_USE_CELLS='$(DONT_USE)'
results = $(WORK_HOME)/results/asap7/$(1)/base
reports = $(WORK_HOME)/reports/asap7/$(1)/base
objects = $(WORK_HOME)/objects/asap7/$(1)/base

.PHONY: all ci-place check-floorplan clean FORCE
all: hqr_node-final hqr_top-final

# STAGE INPUTS
# Each stage hashes its own inputs and the stamp of the stage before, and
# reruns only when that hash changes.
synth_inputs = $$(shell $(PYTHON) flow/scripts/design_files.py $$($(1)_JSON)) $$($(1)_JSON) \
  flow/scripts/synth.tcl constraints/$(1)/*.sdc flow/common.mk\#SYNTHESIS flow/$(1)/config.mk\#SYNTHESIS
floorplan_inputs = flow/scripts/tile_plan.py flow/scripts/scan_swap.tcl $$(wildcard flow/$(1)/floorplan.tcl \
  flow/$(1)/pins.tcl flow/$(1)/pdn.tcl) flow/common.mk\#FLOORPLAN flow/$(1)/config.mk\#FLOORPLAN
place_inputs = flow/scripts/scan_stitch.tcl flow/scripts/slots.py $$(wildcard flow/$(1)/slots.tcl \
  flow/$(1)/release_slots.tcl flow/$(1)/slot_report.tcl) flow/common.mk\#PLACEMENT flow/$(1)/config.mk\#PLACEMENT
cts_inputs = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/vt_mix.tcl \
  flow/common.mk\#CTS flow/$(1)/config.mk\#CTS
route_inputs = flow/common.mk\#ROUTING flow/$(1)/config.mk\#ROUTING
final_inputs = flow/common.mk\#FINISH flow/$(1)/config.mk\#FINISH
common_inputs = flow/common.mk\#COMMON flow/$(1)/config.mk\#COMMON Makefile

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
final_steps = do-finish

# $(1) level, $(2) stage, $(3) stage before
define stage_rules
$(STAMPS)/$(1)/$(2): $(if $(3),$(STAMPS)/$(1)/$(3)) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ $(if $(3),--after $(STAMPS)/$(1)/$(3)) \
	  --var 'DONT_USE=$(DONT_USE)' $(call common_inputs,$(1)) $(call $(2)_inputs,$(1))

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

# CI
# The node's global placement, held to its constraints, macros and supplies.
ci-place: $(call results,hqr_node)/$(place_result)
	$(call orfs,hqr_node) run RUN_SCRIPT=flow/scripts/ci_check.tcl HQR_CHECK_ODB=3_3_place_gp.odb

check-floorplan: $(call results,hqr_node)/$(place_result)
	$(PYTHON) flow/scripts/check_floorplan.py --level hqr_node \
	  --odb $(call results,hqr_node)/$(place_result) --config flow/hqr_node/config.mk \
	  --chains $(call reports,hqr_node)/scan_chains.json --slots $(call reports,hqr_node)/slots.rpt

clean:
	rm -rf $(WORK_HOME) $(STAMPS)

FORCE:
