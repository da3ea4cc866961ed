# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so every job
# runs in the real build folder, with its inputs in in/ below it.
EQUIV_ROOT = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv
EQUIV_THREADS := 4
EQUIV_WALL := 600
EQUIV_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Layout brings in RVT and SLVT scan flops and buffers, so all three thresholds are read
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(MACRO_LIBS)

EQUIV_CLOCKS_cor := clk
EQUIV_CLOCKS_pkr := clk
EQUIV_CLOCKS_raja_das := clk cfg_clk

.PHONY: equiv equiv-layout $(foreach level,$(LEVELS),equiv-$(level) equiv-layout-$(level)) equiv-layout-$(ECO)

equiv: equiv-$(LEVEL)
equiv-layout: equiv-layout-$(LEVEL)

# JOB
# Writes the reference, the copy of netlist $(2) and the job into folder $(3), with the synthesis
# stages $(4) as hints, and runs it. Only exit 0 passes: a real fault can also end as 2, no answer.
# A level with sources of its own (the ECO's patched copy) is held to them, any other to its
# design's.
equiv_rtl = $(or $(RTL_$(1)),$(RTL_$(call design_of,$(1))))
equivalence = mkdir -p $(3) && \
  EQUIV_TOP=$(call design_of,$(1)) EQUIV_RTL="$(call equiv_rtl,$(1))" \
  EQUIV_BLACKBOXES="$(BLACKBOXES_$(call design_of,$(1)))" \
  EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(call design_of,$(1)))" EQUIV_STAGES=$(4) EQUIV_SCAN=$(5) \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_SYNTH=$(SYNTH) \
  tools/equiv/job.sh $(2) $(3) && \
  cd $(3) && { \
    start=$$(date +%s); status=0; \
    $(EQUIV_CMD) job.yaml > eqcheck.out 2>&1 || status=$$?; \
    echo "equivalence of $(1), $(notdir $(2)): exit $$status after $$(( $$(date +%s) - start )) s"; \
    grep -o 'Verdict: .*' eqcheck.out | cut -c1-160; \
    exit $$status; }

# SYNTHESIZED NETLIST
EQUIV_NETLIST = $(BUILD)/$*/synth.v

$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: $$(EQUIV_NETLIST)
	$(call equivalence,$*,$(EQUIV_NETLIST),$(EQUIV_ROOT)/$*,$(dir $(EQUIV_NETLIST))stages)

# LAYOUT NETLIST
# Written from the last stage's DEF (or EQUIV_DEF), unless EQUIV_LAYOUT_NETLIST names one that the
# flow wrote. Scan flops are swapped in and chains stitched, so the job holds scan_en and
# scan_mode low and leaves scan_out out on both sides.
equiv_def = $(or $(EQUIV_DEF),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.def))))

layout_netlist = test -n "$(2)" || { echo "no layout DEF for $(1)"; exit 1; }; \
  mkdir -p $(EQUIV_ROOT)/$(1)_layout && \
  PLATFORM_DIR=$(EQUIV_PLATFORM) DEF=$(2) NETLIST=$(EQUIV_ROOT)/$(1)_layout/layout.v \
  BLOCK_LEFS="$(call block_views,$(1),.lef)" \
  openroad -threads $(EQUIV_THREADS) -no_init -no_splash -exit scripts/placed_netlist.tcl \
  > $(EQUIV_ROOT)/$(1)_layout/netlist.log 2>&1

# A layout is guided by its design's synthesis stages. The ECO's netlist is held to the patched
# RTL and guided by the stages of that RTL's own synthesis: with rev A's, which map the ID word's
# bit 8 as rev A has it, no relation between the registers was found within the budget.
equiv_stages = $(or $(EQUIV_STAGES_$(1)),$(BUILD)/$(call design_of,$(1))/stages)
EQUIV_STAGES_$(ECO) := $(BUILD)/$(ECO)/stages
equiv-layout-$(ECO): $(RTL_$(ECO)) $(BUILD)/$(ECO)/synth.v

$(foreach level,$(LEVELS) $(ECO),equiv-layout-$(level)): equiv-layout-%:
	$(if $(EQUIV_LAYOUT_NETLIST),,$(call layout_netlist,$*,$(call equiv_def,$*)))
	$(call equivalence,$*,$(or $(EQUIV_LAYOUT_NETLIST),$(EQUIV_ROOT)/$*_layout/layout.v),$(EQUIV_ROOT)/$*_layout/job,$(call equiv_stages,$*),scan)
