include tools/sim_checks.mk

CHECKS := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := $(addprefix tb/macros/,$(addsuffix .sv,$(MACROS)))

.PHONY: xcheck stepping-bench netlist-runs netlist-runs-raja_das netlist-runs-$(ECO) \
  $(foreach level,$(LEVELS),scan-shift-$(level))

# The kit's models are written for every threshold at run time, outside the repository
$(CELL_MODELS): scripts/asap7_cell_models.py
	python3 scripts/asap7_cell_models.py --models $(CHECK_PLATFORM)/verilog/stdcell --output $@

# RESET CHECK
# RTL runs take the behavioural clock gate; netlist runs take the kit's. A netlist that is
# not there yet is listed as not run.
RTL_CHECK_MODELS := $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv
NETLIST_CHECK_MODELS := $(CELL_MODELS) $(MACRO_MODELS) rtl/raja_pkg.sv
CHIP_NETLISTS := $(foreach level,$(filter-out $(REV_B),$(LEVELS)),$(BUILD)/$(level)/synth.v)

# The netlists come from the layout targets, so that under make -j nothing is synthesized twice
xcheck: $(CELL_MODELS) | layout-raja_das
	python3 scripts/reset_x_check.py --simulate '$(RESET_X_SIM)' --work $(CHECKS)/xcheck \
	  --run rtl_top reset_x_top_tb "$(RTL_raja_das) $(RTL_CHECK_MODELS) tb/checks/reset_x_top_tb.sv" "" \
	  --run rtl_cor reset_x_cor_tb "$(RTL_cor) $(RTL_CHECK_MODELS) tb/checks/reset_x_cor_tb.sv" "" \
	  --run rtl_pkr reset_x_pkr_tb "$(RTL_pkr) $(RTL_CHECK_MODELS) tb/checks/reset_x_pkr_tb.sv" "" \
	  --run netlist_cor reset_x_cor_tb "$(NETLIST_CHECK_MODELS) $(BUILD)/cor/synth.v tb/checks/reset_x_cor_tb.sv" "" \
	  --run netlist_cor_west reset_x_cor_tb "$(NETLIST_CHECK_MODELS) $(BUILD)/cor/synth.v tb/checks/reset_x_cor_tb.sv" "+outer_w" \
	  --run netlist_cor_east reset_x_cor_tb "$(NETLIST_CHECK_MODELS) $(BUILD)/cor/synth.v tb/checks/reset_x_cor_tb.sv" "+outer_e" \
	  --run netlist_pkr reset_x_pkr_tb "$(NETLIST_CHECK_MODELS) $(BUILD)/pkr/synth.v tb/checks/reset_x_pkr_tb.sv" "" \
	  --run netlist_chip reset_x_top_tb "$(NETLIST_CHECK_MODELS) $(CHIP_NETLISTS) tb/checks/reset_x_top_tb.sv" "" \
	  --run netlist_chip_cfg_lead reset_x_top_tb "$(NETLIST_CHECK_MODELS) $(CHIP_NETLISTS) tb/checks/reset_x_top_tb.sv" "+cfg_lead=2"

# SCAN SHIFT
# Each level's placed DEF is written out as a netlist. The top reads the partitions' placed
# netlists and chain lists; a partition not yet placed stands in with its synthesized netlist,
# and its chains are listed as not checked.
$(CHECKS)/%/placed.v: $(BUILD)/%/3_place.def scripts/placed_netlist.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM) DEF=$< NETLIST=$@ BLOCK_LEFS="$(call block_views,$*,.lef)" \
	  $(NETLIST_CMD) scripts/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1

scan_block = $(call design_of,$(1))=$(if $(wildcard $(BUILD)/$(1)/3_place.def),$(CHECKS)/$(1)/placed.v:$(BUILD)/$(1)/scan_chains.txt,$(BUILD)/$(1)/synth.v)
scan_block_files = $(if $(wildcard $(BUILD)/$(1)/3_place.def),$(CHECKS)/$(1)/placed.v)

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: $(CELL_MODELS) $(CHECKS)/%/placed.v \
  $$(foreach block,$$(BLOCKS_$$*),$$(call scan_block_files,$$(block)))
	python3 scripts/scan_shift.py --level $(call design_of,$*) --netlist $(CHECKS)/$*/placed.v --chains $(BUILD)/$*/scan_chains.txt \
	  $(foreach block,$(BLOCKS_$*),--block $(call scan_block,$(block))) \
	  --sources "$(CELL_MODELS) $(MACRO_MODELS) tb/checks/scan_shift_tb.sv" \
	  --work $(CHECKS)/$*/scan_shift --simulate '$(SCAN_SHIFT_SIM)'

# STEPPING BENCH
# The bench with the ECO's patch runs its register run on each stepping's final top netlist, with
# the partitions as their RTL. Rev A must read 0x52440003 from the ID word and pass, rev B's ECO
# 0x52440103 and pass, and the bench built for rev B must fail on rev A's netlist.
STEPPING_BENCH := $(CHECKS)/stepping
STEPPING_SOURCES = $(CELL_MODELS) $(MACRO_MODELS) $(filter-out rtl/raja_das.sv rtl/top/%,$(RTL_raja_das))

# Run $(1): stepping $(2) of the bench on top netlist $(3), which must end in $(4) and read ID word $(5)
stepping_case = $(call stepping_sim,$(2),$(STEPPING_SOURCES) $(3) $(addprefix $(ECO_SOURCES)/,$(ECO_BENCH))) \
  > $(STEPPING_BENCH)/$(1).log 2>&1; \
  result=$$(grep -o 'BENCH [A-Z]*' $(STEPPING_BENCH)/$(1).log | tail -n 1); \
  word=$$(sed -n 's/^ID word read \([0-9a-f]*\),.*/\1/p' $(STEPPING_BENCH)/$(1).log | sort -u | tr '\n' ' '); \
  echo "$(1): stepping $(2) on $(3): $${result:-no verdict}, ID word read $${word:-never}"; \
  test "$$result" = "BENCH $(4)" && test "$$word" = "$(5) "

stepping-bench: $(CELL_MODELS) $(ECO_SOURCES)/patched | layout-raja_das layout-$(ECO)
	mkdir -p $(STEPPING_BENCH)
	status=0; \
	{ $(call stepping_case,rev_a,0,$(BUILD)/raja_das/final.v,PASS,52440003); } || status=1; \
	{ $(call stepping_case,rev_b_eco,1,$(BUILD)/$(ECO)/final.v,PASS,52440103); } || status=1; \
	{ $(call stepping_case,rev_b_bench_on_rev_a,1,$(BUILD)/raja_das/final.v,FAIL,52440003); } || status=1; \
	echo "STEPPING BENCH $$(test $$status -eq 0 && echo PASS || echo FAIL)"; exit $$status

# NETLIST RUNS
# The top's further bench runs, which sign-off's netlist runs leave out, on each stepping's final
# netlists of every level: rev A's with the bench as it is, and the ECO's with its patched copy.
NETLIST_RUN_MODELS = $(CELL_MODELS) $(MACRO_MODELS) rtl/raja_pkg.sv
netlist_runs = python3 scripts/netlist_runs.py $(1) --config signoff/$(2).toml --simulate '$(NETLIST_RUN_SIM)' \
  --define '$(NETLIST_RUN_DEFINE)' --sources "$(NETLIST_RUN_MODELS) $(3)" --work $(CHECKS)/netlist_runs/$(1)

netlist-runs: netlist-runs-raja_das netlist-runs-$(ECO)
netlist-runs-raja_das: $(CELL_MODELS) scripts/netlist_runs.py | layout-raja_das
	$(call netlist_runs,raja_das,raja_das,$(foreach level,cor pkr raja_das,$(BUILD)/$(level)/final.v))

netlist-runs-$(ECO): $(CELL_MODELS) scripts/netlist_runs.py $(ECO_SOURCES)/patched | layout-$(ECO)
	$(call netlist_runs,$(ECO),$(ECO),$(foreach level,cor pkr_b $(ECO),$(BUILD)/$(level)/final.v))
