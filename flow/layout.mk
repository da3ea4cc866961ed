# LAYOUT
# Each stage reads the database of the one before and writes build/LEVEL/N_stage.odb with its
# DEF. Partitions also write their views for the top, which reads them as blocks.
PARTITIONS := cor pkr
STAGES := 1_floorplan 2_scan 3_place 4_cts 5_grt 6_route 7_eco 8_final
FLOORPLAN_SCRIPTS := $(addprefix flow/common/,setup.tcl procs.tcl parasitics.tcl floorplan.tcl partition_grid.tcl)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PRECIOUS: $(foreach stage,$(STAGES),$(BUILD)/%/$(stage).odb)
.PHONY: layout images $(foreach level,$(LEVELS),layout-$(level) images-$(level))

layout: layout-$(LEVEL)
images: images-$(LEVEL)

$(foreach level,$(PARTITIONS),layout-$(level)): layout-%: $(BUILD)/%/placed.def $(BUILD)/%/final.gds \
  $$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUILD)/$$*/views/$$*$$(view))
layout-raja_das: $(BUILD)/raja_das/placed.def

# The top reads each partition's abstract and timing views
BLOCKS_raja_das := $(PARTITIONS)
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)$(2))

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1)_flow.sdc \
  BLOCK_LEFS="$(call block_views,$(1),.lef)" \
  BLOCK_LIBS_SLOW="$(call block_views,$(1),_slow.lib)" \
  BLOCK_LIBS_TYPICAL="$(call block_views,$(1),_typical.lib)" \
  BLOCK_LIBS_FAST="$(call block_views,$(1),_fast.lib)"

# STAGES
run_stage = mkdir -p $(BUILD)/$(1)/logs && \
  $(call layout_env,$(1)) $(PNR_CMD) flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v constraints/%_flow.sdc $(FLOORPLAN_SCRIPTS) \
  $$(filter-out %/clock.tcl,$$(wildcard flow/$$*/*.tcl)) $$(call block_views,$$*,.lef) $$(call block_views,$$*,_slow.lib)
	$(call run_stage,$*,floorplan,1_floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/common/scan.tcl
	$(call run_stage,$*,scan,2_scan)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_scan.odb flow/common/place.tcl
	$(call run_stage,$*,place,3_place)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/common/cts.tcl $$(wildcard flow/$$*/clock.tcl)
	$(call run_stage,$*,cts,4_cts)

$(BUILD)/%/5_grt.odb: $(BUILD)/%/4_cts.odb flow/common/grt.tcl
	$(call run_stage,$*,grt,5_grt)

$(BUILD)/%/6_route.odb: $(BUILD)/%/5_grt.odb flow/common/route.tcl
	$(call run_stage,$*,route,6_route)

$(BUILD)/%/7_eco.odb: $(BUILD)/%/6_route.odb flow/common/eco.tcl
	$(call run_stage,$*,eco,7_eco)

# The final stage writes the DEF, GDS, netlist and each corner's SPEF with its database
$(BUILD)/%/8_final.odb: $(BUILD)/%/7_eco.odb flow/common/final.tcl
	$(call run_stage,$*,final,8_final)

$(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.v: $(BUILD)/%/8_final.odb
	test -f $@

$(BUILD)/%/placed.def: $(BUILD)/%/3_place.odb
	cp $(BUILD)/$*/3_place.def $@

# PARTITION VIEWS
# Views come from the final stage with its extracted parasitics, so that the top balances
# against the partitions' routed insertion delay. Each corner's timing view comes from a session
# with that corner alone, and from constraints without the input driver, which would otherwise be
# counted into every arc.
VIEW_STAGE := 8_final

define partition_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/common/abstract.tcl
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) $(PNR_CMD) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract.log 2>&1

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_STAGE).odb $(BUILD)/$(1)/views.sdc flow/common/timing_view.tcl
	mkdir -p $$(@D)
	$$(call layout_env,$(1)) LAYOUT_CORNERS=$$* VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(BUILD)/$(1)/views.sdc \
	  $(PNR_CMD) flow/common/timing_view.tcl > $(BUILD)/$(1)/logs/view_$$*.log 2>&1
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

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
