# Gate-level bench runs for the power check, on the final netlists with the kit's cell and SRAM models.
# A run takes the test $(1), extra plusargs $(2), a file list $(3), a cache folder $(4) and a log $(5).
POWER_SIM_THREADS ?= 2

# Every register and memory starts at zero. From X the netlist fails the bench (scan_out unknown after
# reset), and some random starts fail the top's workload run.
POWER_SIM_START := --x-initial 0 -initreg 0
POWER_SIM_START_NAME := all zeros

power_sim = $(POPPY) sim -nospecify $(SIM_DEFINES) -f $(3) --top power_trace --threads $(POWER_SIM_THREADS) --cache $(4) \
	$(POWER_SIM_START) +test=$(1) $(SIM_PLUSARGS) $(2) > $(5) 2>&1
