# LAYOUT
# Each stage reads the database of the one before and writes build/LEVEL/N_stage.odb with its
# DEF. Every level also writes its views, which the top reads as blocks and the hand-off takes.
PARTITIONS := cor pkr pkr_b
TOPS := raja_das raja_das_b
STAGES := 1_floorplan 2_scan 3_place 4_cts 5_grt 6_route 7_eco 8_final
CORNERS := slow typical fast
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PRECIOUS: $(foreach stage,$(STAGES),$(BUILD)/%/$(stage).inputs $(BUILD)/%/$(stage).odb)
.PHONY: layout images $(foreach level,$(LEVELS),layout-$(level) images-$(level))

layout: layout-$(LEVEL)
images: images-$(LEVEL)

level_results = $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/final.gds $(call level_views,$(1))
$(foreach level,$(PARTITIONS),layout-$(level)): layout-%: $$(call level_results,$$*)

# PARTITIONS IN THE TOP
# The top reads each partition's abstract, timing views and layout as files, by their sums, and
# builds a partition only where they are missing, so that a change to a common script never
# builds a signed-off partition again from the top's stages. The level targets (layout, signoff,
# handoff) bring the partitions up to date first.
BLOCKS_raja_das := cor pkr
BLOCKS_raja_das_b := cor pkr_b
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)$(2))
level_views = $(foreach view,.lef $(foreach corner,$(CORNERS),_$(corner).lib),$(BUILD)/$(1)/views/$(1)$(view))
missing = $(filter-out $(wildcard $(1)),$(1))

$(foreach level,$(TOPS),layout-$(level)): layout-%: $$(foreach block,$$(BLOCKS_$$*),layout-$$(block))
	$(MAKE) $(call level_results,$*)

# A rev B level waits for its rev A level, whose netlist and scan chains it takes, so that under
# make -j no stage of the rev A level is built twice at once
layout-pkr_b: layout-pkr
layout-raja_das_b: layout-raja_das

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_PROCS=$(ROUTER_PROCS) \
  LAYOUT_PYTHON=$(LAYOUT_PYTHON) \
  SCAN_ORDER=$(call scan_order,$(1)) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(call design_of,$(1))_flow.sdc \
  BLOCK_LEFS="$(call block_views,$(1),.lef)" \
  BLOCK_LIBS_SLOW="$(call block_views,$(1),_slow.lib)" \
  BLOCK_LIBS_TYPICAL="$(call block_views,$(1),_typical.lib)" \
  BLOCK_LIBS_FAST="$(call block_views,$(1),_fast.lib)"

# STAGE INPUTS
# Every session reads the common setup and procedures, the router's procedures, the level's
# setup, the flow constraints and the partitions' views at the slow and fast corners. The level's
# floorplan and clock scripts go to their own stage. A rev B level's scripts source those of its
# rev A level, which count as its own.
STAGE_SCRIPTS := $(addprefix flow/common/,setup.tcl procs.tcl parasitics.tcl) $(ROUTER_PROCS)
FLOORPLAN_SCRIPTS := flow/common/floorplan.tcl flow/common/partition_grid.tcl
level_dirs = $(sort flow/$(1) flow/$(call design_of,$(1)))
level_floorplan_scripts = $(wildcard $(foreach dir,$(call level_dirs,$(1)),$(addprefix $(dir)/,floorplan.tcl grid.tcl pins.tcl regions.tcl)))
level_clock_scripts = $(wildcard $(addsuffix /clock.tcl,$(call level_dirs,$(1))))
level_scripts = $(filter-out $(call level_floorplan_scripts,$(1)) $(call level_clock_scripts,$(1)), \
  $(sort $(wildcard $(addsuffix /*.tcl,$(call level_dirs,$(1))))))
stage_inputs = $(STAGE_SCRIPTS) $(call level_scripts,$(1)) constraints/$(call design_of,$(1))_flow.sdc
stage_blocks = $(call block_views,$(1),.lef) $(call block_views,$(1),_slow.lib) $(call block_views,$(1),_fast.lib)

# STAGES
# Each stage depends on its stamp alone, N_stage.inputs (CONTENT STAMPS in the Makefile), which
# also holds the sums of the partitions' views
layout_stamp = $(call input_stamp,$(call stage_blocks,$*))
run_stage = mkdir -p $(BUILD)/$(1)/logs && \
  $(call layout_env,$(1)) $(PNR_CMD) flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1

$(BUILD)/%/1_floorplan.inputs: $(BUILD)/%/synth.v $(FLOORPLAN_SCRIPTS) $$(call level_floorplan_scripts,$$*) \
  $$(call stage_inputs,$$*) FORCE | $$(call missing,$$(call stage_blocks,$$*))
	$(layout_stamp)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.inputs
	$(call run_stage,$*,floorplan,1_floorplan)

# A rev B level stitches its scan chains in the order of its rev A level's
scan_order = $(if $(filter $(1),$(REV_B)),$(BUILD)/$(call design_of,$(1))/scan_chains.txt)

# An explicit rule, since make uses a pattern rule only once in a chain, and the rev A level's
# stages are the same patterns as the rev B level's that wait for them
$(foreach level,$(sort $(foreach level,$(REV_B),$(call design_of,$(level)))),$(BUILD)/$(level)/scan_chains.txt): \
  $(BUILD)/%/scan_chains.txt: $(BUILD)/%/2_scan.odb
	test -f $@

$(BUILD)/%/2_scan.inputs: $(BUILD)/%/1_floorplan.odb flow/common/scan.tcl $$(call scan_order,$$*) $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_scan.inputs
	$(call run_stage,$*,scan,2_scan)

$(BUILD)/%/3_place.inputs: $(BUILD)/%/2_scan.odb flow/common/place.tcl $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call run_stage,$*,place,3_place)

$(BUILD)/%/4_cts.inputs: $(BUILD)/%/3_place.odb flow/common/cts.tcl $$(call level_clock_scripts,$$*) \
  $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call run_stage,$*,cts,4_cts)

$(BUILD)/%/5_grt.inputs: $(BUILD)/%/4_cts.odb flow/common/grt.tcl $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/5_grt.odb: $(BUILD)/%/5_grt.inputs
	$(call run_stage,$*,grt,5_grt)

$(BUILD)/%/6_route.inputs: $(BUILD)/%/5_grt.odb flow/common/route.tcl $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/6_route.odb: $(BUILD)/%/6_route.inputs
	$(call run_stage,$*,route,6_route)

$(BUILD)/%/7_eco.inputs: $(BUILD)/%/6_route.odb flow/common/eco.tcl $$(call stage_inputs,$$*) FORCE
	$(layout_stamp)

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.inputs
	$(call run_stage,$*,eco,7_eco)

# The final stage writes the DEF, GDS, netlist and each corner's SPEF with its database. The
# top's GDS takes in the partitions' own through scripts/merge_gds.py.
final_blocks = $(call stage_blocks,$(1)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final.gds)
final_scripts = $(if $(BLOCKS_$(1)),scripts/merge_gds.py)
$(BUILD)/%/8_final.inputs: $(BUILD)/%/7_eco.odb flow/common/final.tcl $$(call final_scripts,$$*) \
  $$(call stage_inputs,$$*) FORCE \
  | $$(call missing,$$(call final_blocks,$$*))
	$(call input_stamp,$(call final_blocks,$*))

$(BUILD)/%/8_final.odb: $(BUILD)/%/8_final.inputs
	$(call run_stage,$*,final,8_final)

$(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.v $(foreach corner,$(CORNERS),$(BUILD)/%/final_$(corner).spef): \
  $(BUILD)/%/8_final.odb
	test -f $@

$(BUILD)/%/placed.def: $(BUILD)/%/3_place.odb
	cp $(BUILD)/$*/3_place.def $@

# Every stage writes its DEF with its database
$(BUILD)/%.def: $(BUILD)/%.odb
	test -f $@

# ECO
# The ECO level starts from its base level's final database and writes its own final database,
# with the DEF, GDS, netlist and each corner's SPEF, as the final stage does. Its views follow from
# there by the rules below. It reads the partitions' views and layouts as its base level does.
BLOCKS_$(ECO) := $(BLOCKS_$(ECO_BASE))
ECO_START := $(BUILD)/$(ECO_BASE)/8_final.odb
.PHONY: layout-$(ECO)
layout-$(ECO): layout-$(ECO_BASE)
	$(MAKE) $(BUILD)/$(ECO)/final.gds $(call level_views,$(ECO))

$(BUILD)/$(ECO)/8_final.inputs: $(ECO_START) flow/$(ECO)/eco.tcl $(call final_scripts,$(ECO)) \
  $(call stage_inputs,$(ECO)) FORCE | $(call missing,$(call final_blocks,$(ECO)))
	$(call input_stamp,$(call final_blocks,$(ECO)))

$(BUILD)/$(ECO)/8_final.odb: $(BUILD)/$(ECO)/8_final.inputs
	mkdir -p $(@D)/logs
	$(call layout_env,$(ECO)) ECO_START=$(ECO_START) $(PNR_CMD) flow/$(ECO)/eco.tcl > $(@D)/logs/8_final.log 2>&1

# VIEWS
# Views come from the final stage with its extracted parasitics, so that the top balances
# against the partitions' routed insertion delay. Each corner's timing view comes from a session
# with that corner alone, and from constraints without the input driver, which would otherwise be
# counted into every arc. The top's views read the partitions' views at the same corner.
VIEW_STAGE := 8_final
view_parasitics = $(if $(filter 8_final,$(VIEW_STAGE)),$(BUILD)/$(1)/final_$(2).spef)

define view_rules
$(BUILD)/$(1)/views/$(1).lef.inputs: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/common/abstract.tcl \
  $(call stage_inputs,$(1)) FORCE | $$$$(call missing,$(call stage_blocks,$(1)))
	$$(call input_stamp,$(call stage_blocks,$(1)))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1).lef.inputs
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) $(PNR_CMD) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract.log 2>&1

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib.inputs): $(BUILD)/$(1)/views/$(1)_%.lib.inputs: \
  $(BUILD)/$(1)/$(VIEW_STAGE).odb $$$$(call view_parasitics,$(1),$$$$*) $(BUILD)/$(1)/views.sdc \
  flow/common/timing_view.tcl $(STAGE_SCRIPTS) $(call level_scripts,$(1)) FORCE \
  | $$$$(call missing,$(call block_views,$(1),.lef) $(call block_views,$(1),_$$$$*.lib))
	$$(call input_stamp,$(call block_views,$(1),.lef) $(call block_views,$(1),_$$*.lib))

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1)_%.lib: \
  $(BUILD)/$(1)/views/$(1)_%.lib.inputs
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) LAYOUT_CORNERS=$$* VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(BUILD)/$(1)/views.sdc \
	  $(PNR_CMD) flow/common/timing_view.tcl > $(BUILD)/$(1)/logs/view_$$*.log 2>&1
endef
$(foreach level,$(LEVELS) $(ECO),$(eval $(call view_rules,$(level))))

# PICTURES
# The viewer reads DEF, since it can't open the router's databases
image_env = PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(call block_views,$(1),.lef)" \
  LEVEL=$(1) FLOW_DIR=flow TOP_ROUTING_LAYER=$(if $(filter $(1),$(PARTITIONS)),M6,M7)

$(foreach level,$(LEVELS),images-$(level)): images-%: $(BUILD)/%/images/1_floorplan.png $(BUILD)/%/images/3_place.png
$(foreach level,$(PARTITIONS),images-$(level)): images-%: $(BUILD)/%/images/5_grt_congestion.png \
  $(BUILD)/%/images/8_final.png

$(BUILD)/%/images/1_floorplan.png: $(BUILD)/%/1_floorplan.odb flow/common/image.tcl
	mkdir -p $(@D)
	$(call image_env,$*) IMAGE_DEF=$(BUILD)/$*/1_floorplan.def IMAGE_MODE=floorplan IMAGE_WIDTH=1000 \
	  IMAGE_FILE=$@ $(GUI_CMD) flow/common/image.tcl > $(BUILD)/$*/logs/image_floorplan.log 2>&1

$(BUILD)/%/images/3_place.png: $(BUILD)/%/3_place.odb flow/common/image.tcl
	mkdir -p $(@D)
	$(call image_env,$*) IMAGE_DEF=$(BUILD)/$*/3_place.def IMAGE_MODE=placement IMAGE_WIDTH=1000 \
	  IMAGE_FILE=$@ $(GUI_CMD) flow/common/image.tcl > $(BUILD)/$*/logs/image_placement.log 2>&1

$(BUILD)/%/images/5_grt_congestion.png: $(BUILD)/%/5_grt.odb flow/common/image.tcl
	mkdir -p $(@D)
	$(call image_env,$*) IMAGE_DEF=$(BUILD)/$*/5_grt.def IMAGE_MODE=congestion IMAGE_WIDTH=640 \
	  IMAGE_FILE=$@ $(GUI_CMD) flow/common/image.tcl > $(BUILD)/$*/logs/image_congestion.log 2>&1

$(BUILD)/%/images/8_final.png: $(BUILD)/%/8_final.odb flow/common/image.tcl
	mkdir -p $(@D)
	$(call image_env,$*) IMAGE_DEF=$(BUILD)/$*/8_final.def IMAGE_MODE=routing IMAGE_WIDTH=480 \
	  IMAGE_FILE=$@ $(GUI_CMD) flow/common/image.tcl > $(BUILD)/$*/logs/image_routing.log 2>&1
