# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_EFFORT := medium
SYNTH_SCRIPT := tools/synth.tcl

# Weak and hard-to-reach cells stay out as in the platform, and so do flops without a scan twin
# (DFFHQx4, falling-edge and asynchronous ones), latches, clock gates other than the instantiated
# one, scan flops (swapped in after the floorplan) and SLVT flops, so that every register is an
# LVT DFFHQNx*.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* DFF*_ASAP7_75t_SL *_ASAP7_75t_R

# The command reads its settings from the environment: top, output folder, sources,
# black boxes, constraints and libraries.
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" \
  SYNTH_SDC=$(5) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH) --run-record $(2)/synth.run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# Lint as the synthesis reads the sources. The clock gate and macros come from their models, which
# are trusted and not judged. No latch rule is given, since it refuses the clock gate too.
LINT = $(SYNTH) lint --rules chip --no-async --rising-only --no-three-state \
  --gate ICGx1_ASAP7_75t_R --ours tb/cells/ICGx1_ASAP7_75t_R.sv $(addprefix --ours tb/macros/,$(addsuffix .sv,$(MACROS)))

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
PNR_CMD = $(PNR) -threads $(PNR_THREADS) -exit -no_init

# The router's own commands and options, behind procs that the layout and flat timing scripts call
ROUTER_PROCS := tools/router.tcl

# Flat timing runs the router's timer at four threads, with the delay model that sign-off's
# timer uses
FLAT_TIMING_CMD = $(PNR) -threads 4 -exit -no_init
FLAT_TIMER_SETUP := tools/timer_model.tcl

# Pictures come from OpenROAD's viewer, since the router draws none.
GUI_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit

# SIMULATION
SIM := poppy
SIM_CMD = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_CMD = $(EQUIV) --config

# INSTALLED TOOLS
# The machine brings these and no registry serves them, so CI only checks that they are there
INSTALLED_TOOLS := signoff $(SYNTH) $(PNR) $(EQUIV) openroad
.PHONY: installed-tools
installed-tools:
	@for command in $(INSTALLED_TOOLS); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
