# OWN CHECKS
# Command templates for scripts/scan_shift.py and scripts/reset_x_check.py, which fill in the
# fields in braces. Netlists run with the kit's cell models, whose specify blocks stay off.
SIM_CHECK_THREADS := 4
SCAN_SHIFT_SIM = $(SIM_CMD) -nospecify --threads $(SIM_CHECK_THREADS) --top scan_shift_tb \
  -G WIDTH={width} {sources} +chains={table}
RESET_X_SIM = $(SIM_CMD) -nospecify --threads $(SIM_CHECK_THREADS) --top {top} {sources} {plusargs}

# The patched bench's register run, built for stepping $(1), on sources $(2)
stepping_sim = $(SIM_CMD) -nospecify --threads $(SIM_CHECK_THREADS) --top raja_das_tb -D STEPPING=$(1) $(2) \
  +test=regs +seed=3

# Netlists of placed layouts come from OpenROAD, which reads the DEF with the kit's LEFs.
NETLIST_CMD = openroad -no_init -no_splash -threads 4 -exit

# The top's further bench runs on final netlists, for scripts/netlist_runs.py
NETLIST_RUN_SIM = $(SIM_CMD) -nospecify --threads $(SIM_CHECK_THREADS) --top {top} {defines} {sources} {plusargs}
NETLIST_RUN_DEFINE = -D {define}

# The power window bench's run $(2) on sources $(1)
power_window_sim = $(SIM_CMD) -nospecify --threads $(SIM_CHECK_THREADS) --top power_window_tb $(1) +test=$(2) +period_ns=0.709

# Unit bench $(2) from file list $(1)
unit_sim = $(SIM_CMD) --threads $(SIM_CHECK_THREADS) --seed 1 -f $(1) --top $(2)
