LEVELS := cor pkr raja_das
LEVEL ?= raja_das
BUILD := build

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/views.sdc
.PHONY: all ci synth signoff early check lint $(foreach level,$(LEVELS),synth-$(level) signoff-$(level) early-$(level) check-$(level))

all: $(foreach level,$(LEVELS),synth-$(level))

# LIBRARIES
# Synthesis and the slow corner read LVT first, so that flops and clock buffers are LVT, then
# SLVT for late paths, then the RVT sequential library for the instantiated clock gate.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACROS := fakeram_256x128 fakeregfile_128x64 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

include tools/tools.mk

# SOURCES
RTL_COMMON := rtl/raja_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_cor := rtl/raja_pkg.sv $(addprefix rtl/common/,cal_ram.sv clock_gate.sv line_ram.sv) $(sort $(wildcard rtl/cor/*.sv))
RTL_pkr := rtl/raja_pkg.sv $(addprefix rtl/common/,clock_gate.sv row_ram.sv) $(sort $(wildcard rtl/pkr/*.sv))
RTL_raja_das := $(RTL_COMMON) $(sort $(wildcard rtl/cor/*.sv rtl/pkr/*.sv rtl/top/*.sv)) rtl/raja_das.sv
BLACKBOXES_cor :=
BLACKBOXES_pkr :=
BLACKBOXES_raja_das := cor pkr

# SYNTHESIS
synth: synth-$(LEVEL)
$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD)/%/synth.v $(BUILD)/%/slvt_share.txt

$(BUILD)/%/synth.v: $$(RTL_$$*) constraints/%_flow.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$*,$(@D),$(RTL_$*),$(BLACKBOXES_$*),constraints/$*_flow.sdc)

$(BUILD)/%/slvt_share.txt: $(BUILD)/%/synth.v scripts/slvt_share.py
	python3 scripts/slvt_share.py --max 35 $< > $@

# Trial sizes of COR at another L, from a scratch copy of the package (build/cor_L1 and so on).
$(BUILD)/cor_L%/synth.v: $(RTL_cor) constraints/cor_flow.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	sed 's/localparam int L = [0-9];/localparam int L = $*;/' $(filter %/raja_pkg.sv,$(RTL_cor)) > $(@D)/raja_pkg.sv
	grep -q 'localparam int L = $*;' $(@D)/raja_pkg.sv
	$(call synthesize,cor,$(@D),$(@D)/raja_pkg.sv $(filter-out %/raja_pkg.sv,$(RTL_cor)),,constraints/cor_flow.sdc)

# Views are written from a copy of the functional constraints without the input driver, which
# the timing model would otherwise count into every arc.
$(BUILD)/%/views.sdc: constraints/%_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

lint:
	$(LINT) --top $(LEVEL) $(RTL_$(LEVEL))

# LAYOUT
# flow/layout.mk takes $(BUILD)/LEVEL/synth.v and constraints/LEVEL_flow.sdc, and builds the
# layout stages of LEVEL under the target layout. The early check reads its placed DEF,
# $(BUILD)/LEVEL/placed.def, once it is there.
include flow/layout.mk
include model/murphi.mk

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_JOBS := 8

check: check-$(LEVEL)
$(foreach level,$(LEVELS),check-$(level)): check-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff_$*_check

early: early-$(LEVEL)
$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/synth.v
	database=$(BUILD)/$*/placed.def; test -f $$database || database=$(BUILD)/$*/synth.v; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $$database

signoff: signoff-$(LEVEL)
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
# Partitions go first, because the top reads their views.
ci:
	for level in $(LEVELS); do $(MAKE) check-$$level || exit 1; done
	for level in $(LEVELS); do $(MAKE) synth-$$level || exit 1; done
	for level in $(LEVELS); do $(MAKE) layout LEVEL=$$level || exit 1; done
	for level in $(LEVELS); do $(MAKE) early-$$level || exit 1; done
include tb/checks/checks.mk
include tools/equiv.mk
