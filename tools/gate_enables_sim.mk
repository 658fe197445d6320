# Lockstep runs of the top and its copy with power gates held open, in Poppy. Each takes a file
# list $(1), plusargs $(2), a cache folder $(3) and a log $(4), and leaves the exit status in $(4).exit.
GATE_ENABLES_SIM_THREADS ?= 4

gate_enables_sim = $(POPPY) sim $(SIM_DEFINES) -f $(1) --top srx_gate_lockstep --threads $(GATE_ENABLES_SIM_THREADS) \
	--cache $(3) $(2) > $(4) 2>&1; echo $$? > $(4).exit

# kit cell and macro models
GATE_ENABLES_SIM_MODELS = $(SIM_MODELS)
