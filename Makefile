# Rev B lays out the frozen netlists of rev A again, so each of its levels names the rev A
# level whose netlist, constraints and flow scripts it takes
REV_B := pkr_b raja_das_b
DESIGN_pkr_b := pkr
DESIGN_raja_das_b := raja_das
design_of = $(or $(DESIGN_$(1)),$(1))

# Rev B's stepping in the ID word is an ECO on rev B's final database. Its level has a build
# folder and a sign-off of its own, and takes rev A's design with the patches in eco/.
ECO := raja_das_b_eco
ECO_BASE := raja_das_b
DESIGN_raja_das_b_eco := raja_das
LEVELS := cor pkr raja_das $(REV_B)
LEVEL ?= raja_das
BUILD := build

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/synth.inputs $(BUILD)/%/views.sdc
.PHONY: all ci synth signoff early check lint FORCE \
  $(foreach level,$(LEVELS),synth-$(level) signoff-$(level) early-$(level) check-$(level))

all: $(foreach level,$(LEVELS),synth-$(level))

# CONTENT STAMPS
# Synthesis, every layout stage and every view depend on a stamp alone, OUTPUT.inputs, which
# holds the SHA-1 sums of the files that it reads: its prerequisites, and the files named in the
# call, which it reads without building them. The sums are taken at every call of make, under
# make -n too, and the stamp is written only when one of them changes, so that the new dates of a
# checkout or of a file touched without change rerun nothing. A result without a stamp is built
# again, since its dates can't tell what it was built from. Each make writes its sums to a file
# of its own first, so that makes that run side by side and find the sums unchanged leave the
# stamp alone.
input_stamp = +@mkdir -p $(@D); new=$@.$$$$.new; \
  sha1sum $(filter-out FORCE,$^) $(1) 2> /dev/null | sed 's| $(BUILD)/| |' | sort -k 2 > $$new; \
  if cmp -s $$new $@; then rm $$new; \
  else echo "$@ changed:$$(diff $@ $$new 2> /dev/null | sed -n 's/^> [0-9a-f]*  */ /p' | tr -d '\n')"; mv $$new $@; fi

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

$(BUILD)/%/synth.inputs: $$(RTL_$$*) constraints/%_flow.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(input_stamp)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	mkdir -p $(@D)
	$(call synthesize,$*,$(@D),$(RTL_$*),$(BLACKBOXES_$*),constraints/$*_flow.sdc)

# A rev B level copies the synthesized netlist of its rev A level, by its sum
$(foreach level,$(REV_B),$(BUILD)/$(level)/synth.inputs): $(BUILD)/%/synth.inputs: \
  $(BUILD)/$$(call design_of,$$*)/synth.v FORCE
	$(input_stamp)

$(foreach level,$(REV_B),$(BUILD)/$(level)/synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	cp $(BUILD)/$(call design_of,$*)/synth.v $@

$(BUILD)/%/slvt_share.txt: $(BUILD)/%/synth.v scripts/slvt_share.py
	python3 scripts/slvt_share.py --max 35 $< > $@

# ECO SOURCES
# The RTL and the bench stay as they are. The ECO's patches apply to a copy of both in its build
# folder, which the ECO's synthesis, equivalence, bench runs and sign-off read.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(BUILD)/$(ECO)/sources
ECO_BENCH := tb/link_driver.sv tb/raja_das_tb.sv
RTL_$(ECO) := $(addprefix $(ECO_SOURCES)/,$(RTL_raja_das))
BLACKBOXES_$(ECO) := $(BLACKBOXES_raja_das)

$(ECO_SOURCES)/patched: $(RTL_raja_das) $(ECO_BENCH) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(RTL_raja_das) $(ECO_BENCH) $(ECO_SOURCES)
	$(foreach patch,$(ECO_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $(patch) &&) true
	touch $@

$(RTL_$(ECO)) $(addprefix $(ECO_SOURCES)/,$(ECO_BENCH)): $(ECO_SOURCES)/patched
	test -f $@

# The ECO's netlist is held to a synthesis of the patched RTL, which only sign-off reads
$(BUILD)/$(ECO)/synth.inputs: $(RTL_$(ECO)) constraints/raja_das_flow.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(input_stamp)

$(BUILD)/$(ECO)/synth.v: $(BUILD)/$(ECO)/synth.inputs
	mkdir -p $(@D)
	$(call synthesize,raja_das,$(@D),$(RTL_$(ECO)),$(BLACKBOXES_$(ECO)),constraints/raja_das_flow.sdc)

# Trial sizes of COR at another L, from a scratch copy of the package (build/cor_L1 and so on).
$(BUILD)/cor_L%/synth.v: $(RTL_cor) constraints/cor_flow.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	sed 's/localparam int L = [0-9];/localparam int L = $*;/' $(filter %/raja_pkg.sv,$(RTL_cor)) > $(@D)/raja_pkg.sv
	grep -q 'localparam int L = $*;' $(@D)/raja_pkg.sv
	$(call synthesize,cor,$(@D),$(@D)/raja_pkg.sv $(filter-out %/raja_pkg.sv,$(RTL_cor)),,constraints/cor_flow.sdc)

# Views are written from a copy of the functional constraints without the input driver, which
# the timing model would otherwise count into every arc.
$(BUILD)/%/views.sdc: constraints/$$(call design_of,$$*)_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

lint:
	$(LINT) --top $(LEVEL) $(RTL_$(LEVEL))

# LAYOUT
# The top's GDS merge and the GDS checks need KLayout's Python module, which PYTHON_EXE has
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# flow/layout.mk takes $(BUILD)/LEVEL/synth.v and constraints/LEVEL_flow.sdc, and builds the
# layout stages of LEVEL under the target layout. The early check reads its placed DEF,
# $(BUILD)/LEVEL/placed.def, once it is there.
include flow/layout.mk
include model/murphi.mk
include model/queue.mk

# HAND-OFF
# Each level's set for chip integration goes to $(BUILD)/handoff/LEVEL: GDS, LEF abstract and
# netlist, Liberty and SPEF at every corner, and the constraints of every mode at every corner.
HANDOFF := $(BUILD)/handoff
MODES := func shift
handoff_sdcs = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_set = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
  $(call handoff_sdcs,$(1))
handoff_copy = mkdir -p $(@D) && cp $< $@

# A set made before the constraints had a file for each corner holds LEVEL_MODE.sdc, with the
# slow corner's arrivals, which must not be taken for another corner, so make removes it.
old_handoff_sdcs = $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# Rev B's set comes from the ECO's layout, which ships
HANDOFF_FROM_raja_das_b := $(ECO)
handoff_from = $(or $(HANDOFF_FROM_$(1)),$(1))

.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level))
$(foreach level,$(PARTITIONS),handoff-$(level)): handoff-%: $$(call handoff_set,$$*)
	rm -f $(call old_handoff_sdcs,$*)

# A top's set follows its partitions' layouts
$(foreach level,$(TOPS),handoff-$(level)): handoff-%: $$(foreach block,$$(BLOCKS_$$*),layout-$$(block)) \
  $$(if $$(HANDOFF_FROM_$$*),layout-$$(HANDOFF_FROM_$$*))
	$(MAKE) $(call handoff_set,$*)
	rm -f $(call old_handoff_sdcs,$*)

# HAND-OFF CONSTRAINTS
# The source constraints count port delays from the register nearest the mean clock arrival,
# through the sign-off command's helper. The hand-off constraints carry that register's early and
# late arrival as numbers instead, so that they need no helper. The arrivals are measured on the
# final layout at each corner, with that corner's libraries, partition views and SPEF, and each
# corner gets a file of its own (LEVEL_MODE_CORNER.sdc). The measurement reads a copy with every
# reference at 0 ps.
handoff_timing_env = PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(BUILD)/$(call handoff_from,$(1))/final_$(2).spef \
  BLOCK_LEFS="$(call block_views,$(1),.lef)" BLOCK_LIBS="$(call block_views,$(1),_$(2).lib)"

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(call handoff_from,$(1))/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(call handoff_from,$(1))/views/$(call handoff_from,$(1)).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(call handoff_from,$(1))/final.v
	$$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(call handoff_from,$(1))/views/$(call handoff_from,$(1))_%.lib
	$$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(call handoff_from,$(1))/final_%.spef
	$$(handoff_copy)

$(foreach mode,$(MODES),$(BUILD)/$(1)/handoff/$(mode)_ideal.sdc): $(BUILD)/$(1)/handoff/%_ideal.sdc: \
  constraints/$(call design_of,$(1))_%.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py $$< --ideal --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# One clock report and one hand-off SDC for each level, mode and corner
define handoff_corner_rules
$(BUILD)/$(1)/handoff/$(2)_$(3)_clock.rpt: $(BUILD)/$(1)/handoff/$(2)_ideal.sdc $(BUILD)/$(call handoff_from,$(1))/final.def \
  $(BUILD)/$(call handoff_from,$(1))/final_$(3).spef scripts/handoff_clock.tcl $(call block_views,$(1),.lef) \
  $(call block_views,$(1),_$(3).lib)
	rm -f $$@
	$(call handoff_timing_env,$(1),$(3)) CORNER=$(3) DEF=$(BUILD)/$(call handoff_from,$(1))/final.def \
	  SDC=$$< CONSTRAINTS=constraints/$(call design_of,$(1))_$(2).sdc REPORT=$$@ \
	  $$(NETLIST_CMD) scripts/handoff_clock.tcl > $(BUILD)/$(1)/handoff/$(2)_$(3)_clock.log 2>&1

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(call design_of,$(1))_$(2).sdc $(BUILD)/$(1)/handoff/$(2)_$(3)_clock.rpt \
  scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py $$< --arrivals $(BUILD)/$(1)/handoff/$(2)_$(3)_clock.rpt --corner $(3) --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_corner_rules,$(level),$(mode),$(corner))))))

# Each hand-off SDC against its source on the final netlist and parasitics of its corner: every
# port's worst setup and hold slack must agree within 1 ps, the file must name that corner, and
# it must read without a message. Every mode and corner is checked, and the level fails if one
# of them fails.
.PHONY: handoff-check $(foreach level,$(LEVELS),handoff-check-$(level))
handoff-check: $(foreach level,$(LEVELS),handoff-check-$(level))
# The constraints are made by a make of their own once the level's layout is done, so that
# under make -j no stage is built twice at once.
# The six checks of a level are timed one to a job, three at a time.
HANDOFF_CHECK_JOBS := 3
handoff_checks = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),handoff-check-$(1)-$(mode)-$(corner)))
$(foreach level,$(LEVELS),handoff-check-$(level)): handoff-check-%: layout-% $$(if $$(HANDOFF_FROM_$$*),layout-$$(HANDOFF_FROM_$$*)) \
  scripts/handoff_check.py scripts/handoff_check.tcl
	$(MAKE) $(call handoff_sdcs,$*)
	$(MAKE) -k -j $(HANDOFF_CHECK_JOBS) $(call handoff_checks,$*)

define handoff_check_rule
.PHONY: handoff-check-$(1)-$(2)-$(3)
handoff-check-$(1)-$(2)-$(3):
	python3 scripts/handoff_check.py --command '$$(NETLIST_CMD)' --level $(call design_of,$(1)) --mode $(2) --corner $(3) \
	  --original constraints/$(call design_of,$(1))_$(2).sdc --standalone $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	  --netlist $(BUILD)/$(call handoff_from,$(1))/final.v --spef $(BUILD)/$(call handoff_from,$(1))/final_$(3).spef \
	  --platform $(PLATFORM_DIR) \
	  $(foreach view,$(call block_views,$(1),.lef),--lef $(view)) \
	  $(foreach view,$(call block_views,$(1),_$(3).lib),--lib $(view)) \
	  --work $(BUILD)/$(1)/handoff/check
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

# PIN ACCESS
# A small top routes a wire from the notch to each uplink pin of a top's abstract, as the chip
# will, and fails on any violation that the router leaves. Rev B's abstract is the one it hands
# off, the ECO's, and counts from its own west edge, so its notch lies the strip width further
# west.
NOTCH_X_raja_das := 465.075
NOTCH_X_raja_das_b := 436.455
.PHONY: pin-access $(foreach level,$(TOPS),pin-access-$(level))
pin-access: $(foreach level,$(TOPS),pin-access-$(level))
$(foreach level,$(TOPS),pin-access-$(level)): pin-access-%: layout-% $$(if $$(HANDOFF_FROM_$$*),layout-$$(HANDOFF_FROM_$$*)) \
  scripts/pin_access.py scripts/pin_access.tcl
	python3 scripts/pin_access.py --command '$(PNR_CMD)' --abstract $(BUILD)/$(call handoff_from,$*)/views/$(call handoff_from,$*).lef \
	  --liberty $(BUILD)/$(call handoff_from,$*)/views/$(call handoff_from,$*)_slow.lib --block $(call design_of,$*) \
	  --pins 'upl_*' --notch-x $(NOTCH_X_$*) \
	  --platform $(PLATFORM_DIR) --work $(BUILD)/$*/pin_access

# VIEW CORNERS
# Each partition's timing view is written in a session of its own corner. The check holds every
# clock-to-output arc, clock tree arc and minimum period of the three views in the order fast,
# typical, slow, so that a fast view that took the slow corner's delays, which would hide hold
# misses at the top, fails.
.PHONY: view-corners $(foreach level,$(PARTITIONS),view-corners-$(level))
view-corners: $(foreach level,$(PARTITIONS),view-corners-$(level))
$(foreach level,$(PARTITIONS),view-corners-$(level)): view-corners-%: layout-% scripts/view_corners.py
	python3 scripts/view_corners.py $* --views $(BUILD)/$*/views

# The check's bad input: COR's fast view written with the slow and fast corners loaded in one
# session, beside copies of its slow and typical views. The target passes when the check fails.
VIEW_PROBE := $(BUILD)/view_probe
.PHONY: view-corners-probe
view-corners-probe: layout-cor scripts/view_corners.py scripts/view_several_corners.tcl
	mkdir -p $(VIEW_PROBE)
	cp $(BUILD)/cor/views/cor_slow.lib $(BUILD)/cor/views/cor_typical.lib $(VIEW_PROBE)
	$(call layout_env,cor) LAYOUT_CORNERS="slow fast" VIEW_SDC=$(BUILD)/cor/views.sdc PROBE_OUT=$(VIEW_PROBE) \
	  $(PNR_CMD) scripts/view_several_corners.tcl > $(VIEW_PROBE)/probe.log 2>&1
	! python3 scripts/view_corners.py cor --views $(VIEW_PROBE)

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_JOBS := 8

# A level's first whole run, or the first after its figures were meant to change, writes them to
# runs/signoff.csv for later runs to be held to: make signoff SIGNOFF_FLAGS=--record, or for one
# level alone SIGNOFF_FLAGS_raja_das=--record
SIGNOFF_FLAGS :=

# A top's whole run is mostly its DRC, one window to a job, and runs when its partitions' runs
# are done, so it takes more jobs
$(foreach level,$(TOPS),$(eval SIGNOFF_JOBS_$(level) := 12))
signoff_jobs = $(or $(SIGNOFF_JOBS_$(1)),$(SIGNOFF_JOBS))

check: check-$(LEVEL)
$(foreach level,$(LEVELS),check-$(level)): check-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff_$*_check

early: early-$(LEVEL)
$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/synth.v
	database=$(BUILD)/$*/placed.def; test -f $$database || database=$(BUILD)/$*/synth.v; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $$database

# A level's sign-off rebuilds its layout to GDS and views, then runs the flow gate, the scan
# shift simulation, the sign-off command and the target checks, which include a top's strap
# drop. The target checks read the sign-off run's IR report, so they follow it even when it
# fails, and the level fails with either. The command has a line of its own, where make -n only
# prints it. Each stepping's sign-off does its levels, partitions first, and the own checks that
# span them: rev A the four-state reset check, the flat timing, the hand-off constraints and the
# uplink pins' access; rev B its flat timing, then the ECO's sign-off, flat timing and stepping
# bench, the hand-off constraints, the uplink pins' access and the comparison with rev A. Each
# also runs the view corner and macro clock checks on its partitions and the top's further bench
# runs on its final netlists. Run it as make -k signoff, so that a failed level stops only what
# depends on it. The power windows follow both steppings, since they read every level's layout.
REV_A := $(filter-out $(REV_B),$(LEVELS))
.PHONY: signoff-rev-a signoff-rev-b signoff-$(ECO)
signoff: signoff-rev-a signoff-rev-b power-windows
signoff-rev-a: $(foreach level,$(REV_A),signoff-$(level)) xcheck flat-timing-raja_das \
  $(foreach level,$(REV_A),handoff-check-$(level)) pin-access-raja_das \
  $(foreach level,$(filter $(PARTITIONS),$(REV_A)),view-corners-$(level) macro-clocks-$(level)) netlist-runs-raja_das
signoff-rev-b: $(foreach level,$(REV_B),signoff-$(level)) flat-timing-raja_das_b signoff-$(ECO) \
  flat-timing-$(ECO) stepping-bench $(foreach level,$(REV_B),handoff-check-$(level)) pin-access-raja_das_b steppings \
  $(foreach level,$(filter $(PARTITIONS),$(REV_B)),view-corners-$(level) macro-clocks-$(level)) netlist-runs-$(ECO)
$(foreach level,$(TOPS),signoff-$(level)): signoff-%: $$(foreach block,$$(BLOCKS_$$*),signoff-$$(block))
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: layout-%
	python3 scripts/flow_gate.py $* --goal 8_final --build $(BUILD) $(call ci_lefs,$*)
	$(MAKE) scan-shift-$*
	$(SIGNOFF) run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*) --out $(BUILD)/signoff_$*; echo $$? > $(BUILD)/signoff_$*.status
	$(MAKE) targets-$*
	exit $$(cat $(BUILD)/signoff_$*.status)

# ECO SIGN-OFF
# The ECO's own configuration, after rev B's, since a whole run of a top takes most of the
# machine's memory. Its target checks are rev B's, on the ECO's layout and sign-off run.
signoff-$(ECO): layout-$(ECO) $(BUILD)/$(ECO)/synth.v | signoff-$(ECO_BASE)
	$(SIGNOFF) run signoff/$(ECO).toml -j $(call signoff_jobs,$(ECO_BASE)) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(ECO)) --out $(BUILD)/signoff_$(ECO); echo $$? > $(BUILD)/signoff_$(ECO).status
	$(MAKE) targets-$(ECO)
	exit $$(cat $(BUILD)/signoff_$(ECO).status)

# The ECO's before-and-after table, from rev B's sign-off report and the ECO's, for the release
# record; it reads what both runs left and runs neither
.PHONY: eco-table
eco-table: scripts/eco_table.py
	python3 scripts/eco_table.py --before $(BUILD)/signoff_$(ECO_BASE)/report.json \
	  --after $(BUILD)/signoff_$(ECO)/report.json --title "Rev B's ID stepping ECO" \
	  --output $(BUILD)/eco_table.rst
	cat $(BUILD)/eco_table.rst

# RELEASE TABLE
# Every level's figures before and after a release, one table a level, for the release record.
# It reads what the runs of two build folders left (sign-off reports, power windows, macro clock
# reports, SLVT shares) and builds and runs nothing, so it depends on no layout. BEFORE names the
# earlier release's build and has no default. Release 1.2's build kept no instance tables, so its
# macro clock pin power is given from the plan (Power), with RELEASE_TABLE_FLAGS set to
# --before-macro-clock cor=45.5 --before-macro-clock pkr=30.3 --before-macro-clock pkr_b=30.3
BEFORE :=
AFTER := $(BUILD)
RELEASE_TABLE := $(BUILD)/release_table.rst
RELEASE_TABLE_FLAGS :=
.PHONY: release-table
release-table: scripts/release_table.py scripts/power_windows.py scripts/macro_clocks.py scripts/slvt_share.py
	test -n "$(BEFORE)" || { echo "release-table needs BEFORE, the earlier release's build folder"; exit 1; }
	python3 scripts/release_table.py --before $(BEFORE) --after $(AFTER) $(RELEASE_TABLE_FLAGS) --output $(RELEASE_TABLE)
	cat $(RELEASE_TABLE)

# MACRO CLOCKS
# Every macro clock pin of a partition's final layout, with its arrival, slew and gate at each
# corner, the rclk-to-wclk skew of every line buffer, and each macro's worst setup and hold slack
# of the paths that it launches and captures. A corner's session reads the layout,
# that corner's parasitics and the view constraints by their sums, through a stamp of its own
# (CONTENT STAMPS), so that a report follows a new layout and never builds one.
# MACRO_CLOCKS_BUILD takes the layouts of another build folder, and MACRO_CLOCKS_BEFORE names a
# folder whose reports give the before-and-after table.
MACRO_CLOCKS_BUILD ?= $(BUILD)
MACRO_CLOCKS_BEFORE ?=
MACRO_CLOCKS := $(MACRO_CLOCKS_BUILD)/macro_clocks
.PHONY: macro-clocks macro-clocks-probe $(foreach level,$(PARTITIONS),macro-clocks-$(level))
macro-clocks: $(foreach level,$(PARTITIONS),macro-clocks-$(level))

define macro_clock_rules
$(MACRO_CLOCKS)/$(1)/$(2).inputs: scripts/macro_clocks.tcl FORCE | layout-$(1)
	$$(call input_stamp,$(addprefix $(MACRO_CLOCKS_BUILD)/$(1)/,final.def final_$(2).spef views.sdc))

$(MACRO_CLOCKS)/$(1)/$(2).rpt: $(MACRO_CLOCKS)/$(1)/$(2).inputs
	rm -f $$@
	PLATFORM_DIR=$$(CHECK_PLATFORM) CORNER=$(2) DEF=$(MACRO_CLOCKS_BUILD)/$(1)/final.def \
	  SPEF=$(MACRO_CLOCKS_BUILD)/$(1)/final_$(2).spef SDC=$(MACRO_CLOCKS_BUILD)/$(1)/views.sdc REPORT=$$@ \
	  $$(NETLIST_CMD) scripts/macro_clocks.tcl > $(MACRO_CLOCKS)/$(1)/$(2).log 2>&1
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call macro_clock_rules,$(level),$(corner)))))

$(foreach level,$(PARTITIONS),macro-clocks-$(level)): macro-clocks-%: \
  $(foreach corner,$(CORNERS),$(MACRO_CLOCKS)/%/$(corner).rpt) scripts/macro_clocks.py
	python3 scripts/macro_clocks.py $* --build $(MACRO_CLOCKS_BUILD) $(if $(MACRO_CLOCKS_BEFORE),--before $(MACRO_CLOCKS_BEFORE))

# The check's bad input: COR's layout with line buffer 0's wclk moved onto the clock root net,
# beside the layout's own parasitics and constraints. The target passes when the check fails on
# that buffer's skew.
MACRO_CLOCK_PROBE := $(BUILD)/macro_clocks/probe
macro-clocks-probe: scripts/def_move_pin.py scripts/macro_clocks.py scripts/macro_clocks.tcl
	python3 scripts/def_move_pin.py $(BUILD)/cor/final.def $(MACRO_CLOCK_PROBE)/cor/final.def \
	  --pin 'u_window.buffer[0].u_ram.u_ram wclk' --onto clk
	$(foreach file,$(foreach corner,$(CORNERS),final_$(corner).spef) views.sdc,\
	  ln -sf $(abspath $(BUILD)/cor/$(file)) $(MACRO_CLOCK_PROBE)/cor/$(file) &&) true
	$(MAKE) $(foreach corner,$(CORNERS),$(MACRO_CLOCK_PROBE)/macro_clocks/cor/$(corner).rpt) \
	  MACRO_CLOCKS_BUILD=$(MACRO_CLOCK_PROBE)
	python3 scripts/macro_clocks.py cor --build $(MACRO_CLOCK_PROBE) > $(MACRO_CLOCK_PROBE)/check.txt; \
	  status=$$?; cat $(MACRO_CLOCK_PROBE)/check.txt; test $$status -eq 1
	grep -q '^FAIL .*skew of u_window\.buffer\[0\]\.u_ram\.u_ram, SS' $(MACRO_CLOCK_PROBE)/check.txt

# POWER WINDOWS
# Sign-off's power check over one reading and over an idle stretch between readings, at every
# level, on the layouts already in the build folder. The target builds nothing, so that it can
# run on a finished build, and fails where a layout, a view or the ECO's patched sources are
# missing. Each window's configuration is the level's own with the window bench and the window's
# [power] keys; it goes to $(POWER_WINDOWS) with the run and the table. Partitions run first,
# since a top counts each partition at its figure in the same window. POWER_WINDOW_FLAGS =
# --no-idle-bar leaves out the bar on idle macro activity, which layouts that clock every macro
# in every cycle can't meet.
POWER_WINDOWS := $(BUILD)/power_windows
POWER_WINDOW_RUNS := 4
POWER_WINDOW_JOBS := 4
POWER_WINDOW_FLAGS :=
.PHONY: power-windows power-window-bench
power-windows: scripts/power_windows.py | $(foreach level,$(LEVELS),layout-$(level)) layout-$(ECO) \
  $(ECO_SOURCES)/patched
	python3 scripts/power_windows.py --out $(POWER_WINDOWS) --runs $(POWER_WINDOW_RUNS) --jobs $(POWER_WINDOW_JOBS) \
	  $(POWER_WINDOW_FLAGS)

# The window bench on the RTL: its window run must pass, and the run with a register read inside
# the idle window must fail.
POWER_WINDOW_BENCH := $(BUILD)/power_window_bench
POWER_WINDOW_SOURCES = $(RTL_raja_das) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/link_driver.sv tb/power_window_tb.sv
power-window-bench:
	mkdir -p $(POWER_WINDOW_BENCH)
	$(call power_window_sim,$(POWER_WINDOW_SOURCES),window) > $(POWER_WINDOW_BENCH)/window.log 2>&1; \
	  grep -x 'BENCH PASS' $(POWER_WINDOW_BENCH)/window.log && ! grep -q 'BENCH FAIL' $(POWER_WINDOW_BENCH)/window.log
	$(call power_window_sim,$(POWER_WINDOW_SOURCES),idle_read) > $(POWER_WINDOW_BENCH)/idle_read.log 2>&1; \
	  grep -m 1 'register request in the idle window' $(POWER_WINDOW_BENCH)/idle_read.log && \
	  grep -x 'BENCH FAIL' $(POWER_WINDOW_BENCH)/idle_read.log

# UNIT BENCHES
# A unit bench fails by an error message, which ends the simulator with a nonzero status.
UNIT_BENCHES := cor_tb pkr_tb top_ingress_tb top_register_tb ingress_crc_header_tb
UNIT_LIST_cor_tb := tb/unit/cor.f
UNIT_LIST_pkr_tb := tb/unit/pkr.f
UNIT_LIST_top_ingress_tb := tb/unit/top.f
UNIT_LIST_top_register_tb := tb/unit/top.f
UNIT_LIST_ingress_crc_header_tb := tb/unit/ingress.f
UNIT_DIR := $(BUILD)/unit
.PHONY: unit-benches
unit-benches: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).log)

$(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).log): $(UNIT_DIR)/%.log: FORCE
	mkdir -p $(@D)
	$(call unit_sim,$(UNIT_LIST_$*),$*) > $@.running 2>&1 || { tail -n 20 $@.running; exit 1; }
	mv $@.running $@
	tail -n 1 $@

# TARGET CHECKS
# The targets that sign-off does not measure, on each level's final layout. A partition's clock
# report comes from its final DEF and SPEF. The top reads its own flow's report and those of its
# partitions. Every level reads the IR report of its own sign-off run, and the top takes its own
# IR share from the strap drop, which runs first. A miss of the strap drop does not stop the
# target check, which judges its figures.
.PHONY: targets $(foreach level,$(LEVELS),targets-$(level))
targets: $(foreach level,$(LEVELS),targets-$(level))

$(BUILD)/targets/%/clock_ports.rpt: $(BUILD)/%/8_final.odb $(BUILD)/%/views.sdc scripts/clock_ports.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM) DEF=$(BUILD)/$*/final.def SPEF=$(BUILD)/$*/final_slow.spef \
	  SDC=$(BUILD)/$*/views.sdc REPORT=$@ $(NETLIST_CMD) scripts/clock_ports.tcl > $(@D)/clock_ports.log 2>&1

$(foreach level,$(PARTITIONS),targets-$(level)): targets-%: $(BUILD)/targets/%/clock_ports.rpt
	python3 scripts/check_targets.py $* --build $(BUILD)

$(foreach level,$(TOPS),targets-$(level)): targets-%: $$(foreach block,$$(BLOCKS_$$*),$(BUILD)/targets/$$(block)/clock_ports.rpt)
	-$(MAKE) strap-drop-$*
	python3 scripts/check_targets.py $* --build $(BUILD)

.PHONY: targets-$(ECO)
targets-$(ECO): $(foreach block,$(BLOCKS_$(ECO)),$(BUILD)/targets/$(block)/clock_ports.rpt)
	-$(MAKE) strap-drop-$(ECO)
	python3 scripts/check_targets.py $(ECO_BASE) --build $(BUILD) --def $(BUILD)/$(ECO)/final.def \
	  --clock-report $(BUILD)/$(ECO)/8_final_clock_ports.rpt --ir-report $(ECO_BASE)=$(BUILD)/signoff_$(ECO)/report.json \
	  --strap-drop $(call strap_drop_report,$(ECO))

# FLAT TIMING
# The top with each partition instance linked as its final netlist and read with its own
# parasitics, in both modes at the slow and fast corners, beside the block view that sign-off
# times. The inputs are copied first, since a level rebuilt meanwhile would mix two builds. The
# level target brings every level up to date first, partitions before the top. Inputs go by
# design, and a rev B level gives the build folder of its design.
FLAT_TIMING := $(BUILD)/flat_timing
INSTANCES_cor := u_cor0,u_cor1,u_cor2,u_cor3
INSTANCES_pkr := u_pkr
.PHONY: flat-timing $(foreach level,$(TOPS) $(ECO),flat-timing-$(level))
flat-timing: $(foreach level,$(TOPS),flat-timing-$(level))

$(foreach level,$(TOPS) $(ECO),flat-timing-$(level)): flat-timing-%: layout-% scripts/flat_timing.py scripts/flat_timing.tcl \
  $(ROUTER_PROCS)
	ROUTER_PROCS=$(ROUTER_PROCS) FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) python3 scripts/flat_timing.py --command '$(FLAT_TIMING_CMD)' \
	  --platform $(PLATFORM_DIR) --top $(call design_of,$*) \
	  $(foreach block,$(BLOCKS_$*),--partition $(call design_of,$(block))=$(INSTANCES_$(call design_of,$(block)))) \
	  $(foreach level,$* $(BLOCKS_$*),$(if $(DESIGN_$(level)),--level $(DESIGN_$(level))=$(level))) \
	  $(foreach mode,$(MODES),--mode $(mode)=constraints/$(call design_of,$*)_$(mode).sdc) \
	  --corners slow fast --snapshot $(BUILD) --inputs $(FLAT_TIMING)/$*/inputs --work $(FLAT_TIMING)/$*

# PORT BUDGETS
# The top's share of every COR interface, measured in the flat session of the flat timing, from
# which COR's port budgets are set (plan, Partition ports)
PORT_BUDGETS := $(BUILD)/port_budgets
COR_INTERFACES := in_* nbr_w_* nbr_e_* edge_w_* edge_e_* out_* reg_* scan_in* scan_out*
.PHONY: port-budgets

port-budgets: layout-raja_das scripts/port_budgets.py scripts/port_budgets.tcl scripts/flat_timing.tcl
	ROUTER_PROCS=$(ROUTER_PROCS) FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) python3 scripts/port_budgets.py \
	  --command '$(FLAT_TIMING_CMD)' --platform $(PLATFORM_DIR) \
	  --top raja_das --partition cor=u_cor0,u_cor1,u_cor2,u_cor3 --partition pkr=u_pkr --measure cor \
	  $(foreach mode,$(MODES),--mode $(mode)=constraints/raja_das_$(mode).sdc) \
	  $(foreach group,$(COR_INTERFACES),--group '$(group)') --inputs $(BUILD) --work $(PORT_BUDGETS)

# STRAP DROP
# The top's share of the static drop, fed where the chip grid's M8 rows cross the top's M7
# straps, with each partition's current drawn where those straps cross its supply pins.
# Sign-off's ir check puts a partition's whole current on one node of the top, so this stands in
# for the top's share. It reads every level's sign-off power.
.PHONY: strap-drop $(foreach level,$(TOPS) $(ECO),strap-drop-$(level))
strap-drop: $(foreach level,$(TOPS),strap-drop-$(level))
strap_drop_report = $(BUILD)/targets/$(1)/strap_drop.json

$(foreach level,$(TOPS) $(ECO),strap-drop-$(level)): strap-drop-%:
	mkdir -p $(BUILD)/targets/$*
	rm -f $(call strap_drop_report,$*)
	python3 scripts/strap_drop.py $(BUILD)/$*/final.def \
	  $(foreach block,$(BLOCKS_$*),--block $(call design_of,$(block))=$(BUILD)/$(block)/final.def:$(BUILD)/signoff_$(block)/report.json) \
	  --instances $(BUILD)/signoff_$*/power/instances.tsv \
	  --set-rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --report $(call strap_drop_report,$*)

# PICTURES
# The README's picture of each top: its merged GDS with every partition's outline and every
# macro's box, which the kit's empty SRAM cells would not show. The picture fails unless all
# 48 macros are found.
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_COUNTS := fakeram_256x128=32 fakeregfile_128x64=8 fakeram_256x64=8
.PHONY: pictures
pictures: $(foreach level,$(TOPS),doc/images/$(level)_layout.png) doc/images/$(ECO)_gate.png

$(foreach level,$(TOPS),doc/images/$(level)_layout.png): doc/images/%_layout.png: $(BUILD)/%/final.gds scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py $< $@ $(addprefix --lef ,$(MACRO_LEFS)) \
	  $(addprefix --partition ,cor pkr) $(addprefix --expect ,$(MACRO_COUNTS)) --width 800

# The ECO's gate in a 6 x 4.5 um window of the ECO's GDS, with M1
ECO_WINDOW := 60.1,205.9,66.1,210.4
doc/images/$(ECO)_gate.png: $(BUILD)/$(ECO)/final.gds $(BUILD)/$(ECO)/final.def scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py $< $@ $(addprefix --lef ,$(MACRO_LEFS)) --width 800 \
	  --window $(ECO_WINDOW) --mark eco_id_stepping --def $(BUILD)/$(ECO)/final.def \
	  --cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# REV B AGAINST REV A
# Both tops must merge the one COR GDS and hold its cell unchanged, and only the west pins may
# move, by the strip width. Rev B's layout is the ECO's, which ships. The tables go to
# $(BUILD)/steppings.
STEPPINGS := $(BUILD)/steppings
STRIP_WIDTH := 28.62
.PHONY: steppings cor-identity pin-compare
steppings: cor-identity pin-compare

cor-identity: layout-raja_das layout-$(ECO) scripts/cor_identity.py
	mkdir -p $(STEPPINGS)
	$(LAYOUT_PYTHON) scripts/cor_identity.py --cor $(BUILD)/cor/final.gds --cell cor --entry cor/final.gds \
	  $(foreach top,raja_das $(ECO),--top $(top)=$(BUILD)/$(top)/final.gds:$(BUILD)/$(top)/8_final.inputs) \
	  > $(STEPPINGS)/cor_identity.txt; status=$$?; cat $(STEPPINGS)/cor_identity.txt; exit $$status

pin-compare: layout-raja_das layout-$(ECO) scripts/pin_compare.py
	mkdir -p $(STEPPINGS)
	python3 scripts/pin_compare.py $(BUILD)/raja_das/final.def $(BUILD)/$(ECO)/final.def \
	  --strip $(STRIP_WIDTH) --table $(STEPPINGS)/pins.txt

# CONTINUOUS INTEGRATION
# Every step leaves its log and a result line in build/ci, and a failed step stops none of the
# others. The RTL checks run one at a time beside the layouts, on rev A's levels alone, since rev B
# has the same RTL, and the ID stepping ECO's design and bench once on its patched sources.
# Partitions run to 8_final, whose views the tops read, and the tops stop after the ECO stage's
# detailed route.
CI := $(BUILD)/ci
CI_JOBS := 3
CI_SIGNOFF_JOBS := 6
# The mutant runs are the RTL lane's longest steps, and the top's runs when the layout lane is done
CI_MUTANT_JOBS := 10
CI_GOAL_cor := 8_final
CI_GOAL_pkr := 8_final
CI_GOAL_raja_das := 7_eco
CI_GOAL_pkr_b := 8_final
CI_GOAL_raja_das_b := 7_eco
CI_THREADS_cor := 4
CI_THREADS_pkr := 4
CI_THREADS_raja_das := 8
CI_THREADS_pkr_b := 4
CI_THREADS_raja_das_b := 8

CI_RTL_STEPS := model unit-benches $(foreach group,check coverage mutants,$(foreach level,$(filter-out $(REV_B),$(LEVELS)),$(group)-$(level))) \
  check-$(ECO)
CI_LAYOUT_STEPS := $(foreach level,$(LEVELS),synth-$(level) gate-$(level) equiv-$(level) early-$(level) \
  floorplan-$(level)) $(foreach level,$(PARTITIONS),views-$(level))
CI_STEPS := $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS)
CI_FLOWS := $(foreach level,$(LEVELS),flow-$(level))
ci_result = $(addprefix $(CI)/,$(addsuffix .result,$(1)))
comma := ,

.PHONY: ci ci-summary

ci:
	rm -rf $(CI)
	-CI_DEADLINE=$$(( $$(date +%s) + $(CI_MINUTES) * 60 )) \
	  $(MAKE) --no-print-directory -j $(CI_JOBS) $(call ci_result,$(CI_STEPS) $(CI_FLOWS))
	@$(MAKE) --no-print-directory ci-summary

# STEPS
# A step runs its command, which holds no single quote, under a limit in minutes, and under
# make ci never past CI_MINUTES from the start, so that the summary is printed in any case. A
# flow is not counted, since its gate judges how far it went.
CI_MINUTES := 165
ci_run = @mkdir -p $(CI) && start=$$(date +%s) && left=$$(( $${CI_DEADLINE:-$$((start + 86400))} - start )) && \
  limit=$$(( $(3) * 60 < left ? $(3) * 60 : left )) && outcome=$(word 2,$(1)) && \
  if [ $$limit -le 0 ]; then echo "no time left under make ci" > $(CI)/$(2).log; \
  elif timeout -k 60 $$limit bash -c '$(4)' > $(CI)/$(2).log 2>&1 < /dev/null; then outcome=$(word 1,$(1)); fi; \
  echo "$$outcome $(2) $$(( $$(date +%s) - start )) s" | tee $(CI)/$(2).result
ci_step = $(call ci_run,passed failed,$(1),$(2),$(3))
ci_flow = $(call ci_run,finished stopped,$(1),$(2),$(3))

# Steps call make through a name of their own, so that make -n ci only prints them
CI_MAKE = $(MAKE) -j1
ci_signoff = $(SIGNOFF) run signoff/$(1).toml -j $(or $(4),$(CI_SIGNOFF_JOBS)) --only $(2) --out $(CI)/signoff/$(1)_$(3)
ci_lefs = $(if $(BLOCKS_$(1)),--lef $(call block_views,$(1),.lef))
ci_views = $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(call block_views,$(1),$(view)))
ci_floorplan = python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/$(2).def $(call ci_lefs,$(1)) \
  --chains $(BUILD)/$(1)/scan_chains.txt

# RTL LANE
$(CI)/model.result:
	$(call ci_step,model,10,python3 -m pytest -q -p no:cacheprovider tests)

$(CI)/unit-benches.result:
	$(call ci_step,unit-benches,5,$(CI_MAKE) unit-benches)

$(foreach level,$(LEVELS),$(CI)/check-$(level).result): $(CI)/check-%.result:
	$(call ci_step,check-$*,30,$(call ci_signoff,$*,lock$(comma)design$(comma)bench,check))

# The ECO's design and bench are its patched copy of the sources, which make writes first
$(CI)/check-$(ECO).result:
	$(call ci_step,check-$(ECO),30,$(CI_MAKE) $(ECO_SOURCES)/patched && $(call ci_signoff,$(ECO),lock$(comma)design$(comma)bench,check))

$(foreach level,$(LEVELS),$(CI)/coverage-$(level).result): $(CI)/coverage-%.result:
	$(call ci_step,coverage-$*,30,$(call ci_signoff,$*,coverage,coverage))

$(foreach level,$(LEVELS),$(CI)/mutants-$(level).result): $(CI)/mutants-%.result:
	$(call ci_step,mutants-$*,40,$(call ci_signoff,$*,mutants,mutants,$(CI_MUTANT_JOBS)))

# One check at a time, in the order of CI_RTL_STEPS
ci_chain = $(if $(word 2,$(1)),$(eval $(call ci_result,$(word 2,$(1))): | $(call ci_result,$(word 1,$(1)))) \
  $(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_chain,$(CI_RTL_STEPS))

# LAYOUT LANE
$(foreach level,$(LEVELS),$(CI)/synth-$(level).result): $(CI)/synth-%.result:
	$(call ci_step,synth-$*,20,$(CI_MAKE) synth-$* SYNTH_THREADS=4)

# Rev B copies rev A's netlist once rev A's synthesis is done
$(foreach level,$(REV_B),$(CI)/synth-$(level).result): $(CI)/synth-%.result: $(CI)/synth-$$(call design_of,$$*).result

# Rev B stitches its scan chains in the order of rev A's, so its flow waits for rev A's
$(foreach level,$(REV_B),$(CI)/flow-$(level).result): $(CI)/flow-%.result: $(CI)/flow-$$(call design_of,$$*).result

$(foreach level,$(PARTITIONS),$(CI)/flow-$(level).result): $(CI)/flow-%.result: $(CI)/synth-%.result
	$(call ci_flow,flow-$*,60,$(CI_MAKE) -k $(BUILD)/$*/placed.def $(BUILD)/$*/$(CI_GOAL_$*).odb \
	  PNR_THREADS=$(CI_THREADS_$*))

$(foreach level,$(PARTITIONS),$(CI)/views-$(level).result): $(CI)/views-%.result: $(CI)/flow-%.result
	$(call ci_step,views-$*,20,$(CI_MAKE) layout-$* PNR_THREADS=$(CI_THREADS_$*) && \
	  python3 scripts/view_corners.py $* --views $(BUILD)/$*/views)

# A top starts only on views that its partitions wrote, so that it never runs their flows again
$(foreach level,$(TOPS),$(CI)/flow-$(level).result): $(CI)/flow-%.result: $(CI)/synth-%.result \
  $$(foreach block,$$(BLOCKS_$$*),$(CI)/views-$$(block).result)
	$(call ci_flow,flow-$*,90,ls $(call ci_views,$*) && $(CI_MAKE) -k $(BUILD)/$*/placed.def \
	  $(BUILD)/$*/$(CI_GOAL_$*).odb PNR_THREADS=$(CI_THREADS_$*))

$(foreach level,$(LEVELS),$(CI)/gate-$(level).result): $(CI)/gate-%.result: $(CI)/flow-%.result
	$(call ci_step,gate-$*,10,python3 scripts/flow_gate.py $* --goal $(CI_GOAL_$*) --build $(BUILD) $(call ci_lefs,$*))

$(foreach level,$(LEVELS),$(CI)/equiv-$(level).result): $(CI)/equiv-%.result: $(CI)/flow-%.result
	$(call ci_step,equiv-$*,30,$(CI_MAKE) equiv-layout-$*)

$(foreach level,$(LEVELS),$(CI)/early-$(level).result): $(CI)/early-%.result: $(CI)/flow-%.result
	$(call ci_step,early-$*,30,$(SIGNOFF) run signoff/$*.toml -j 4 --early $(BUILD)/$*/placed.def \
	  --out $(CI)/signoff/$*_early)

$(foreach level,$(LEVELS),$(CI)/floorplan-$(level).result): $(CI)/floorplan-%.result: $(CI)/flow-%.result
	$(call ci_step,floorplan-$*,10,$(call ci_floorplan,$*,1_floorplan) --floorplan && $(call ci_floorplan,$*,3_place))

# SUMMARY
# Logs of the failed steps first, then every result, and the count last
ci-summary:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  if grep -q '^passed' $(CI)/$$step.result 2> /dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $$failures; do \
	  echo "---- $$step: last lines of $(CI)/$$step.log"; tail -n 30 $(CI)/$$step.log 2> /dev/null || echo "no log"; \
	done; \
	echo "---- results"; \
	for step in $(CI_STEPS) $(CI_FLOWS); do cat $(CI)/$$step.result 2> /dev/null || echo "failed $$step: no result"; done; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/count; \
	test $$failed -eq 0

include tb/checks/checks.mk
include tools/equiv.mk
