# Gate-level scan shift and the four-state reset run, in the simulator. Each takes a file list $(1),
# its top module $(2) and a log $(3), and leaves the simulator's exit status in $(3).exit.
SCAN_SIM_THREADS ?= 2
SCAN_SIM_MODELS = $(SIM_MODELS)

# cell models without timing
scan_sim = $(POPPY) sim -nospecify $(SIM_DEFINES) -f $(1) $(SCAN_SIM_MODELS) --top $(2) --threads $(SCAN_SIM_THREADS) > $(3) 2>&1; echo $$? > $(3).exit

# RTL from X: no register or memory is initialized
reset_sim = $(POPPY) sim $(SIM_DEFINES) -f $(1) $(SCAN_SIM_MODELS) --top $(2) --threads $(SCAN_SIM_THREADS) > $(3) 2>&1; echo $$? > $(3).exit
