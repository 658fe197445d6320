include tools/gate_enables_sim.mk

# Clock gate enables of the top: the bench runs drive the design as built and a copy whose power
# gates are held open, and every register of the top outside the partitions is compared each cycle.
# GATE_ENABLES_RTL selects the RTL folder (the frozen rtl or an ECO tree's copy).
GATE_ENABLES_RTL ?= rtl
GATE_ENABLES_CASES ?= tests/cases
GATE_ENABLES_BENCH ?= tb/srx_tb.sv
GATE_ENABLES_NAME ?= gate_enables
GATE_ENABLES_BUILD ?= $(CHECKS_BUILD)/$(GATE_ENABLES_NAME)
GATE_ENABLES_OUT ?= $(CHECKS_OUT)/$(GATE_ENABLES_NAME).txt
GATE_ENABLES_DESIGN ?= designs/srx_top.json
GATE_ENABLES_PARALLEL ?= 2
# the bench goes on past its own errors, so that every run plays its whole stimulus to both copies
GATE_ENABLES_MAX_ERRORS ?= 1000000
GATE_ENABLES_FAULT_PATCH ?= $(CHECKS_CASES)/gate_enables/sequencer_status_taken.patch
GATE_ENABLES_FAULT_PATTERN ?= first u_sequencer\.status_valid at core_clk cycle [0-9]+
YOSYS ?= yosys

GATE_ENABLES_RUNS ?= $(SIM_TESTS)

# RTL folder $(1), build folder $(2): elaborate, list the registers and gates, and run every bench run
define gate_enables_runs
@rm -rf $(2)
@mkdir -p $(2)/logs
@date +%s.%N > $(2)/start
@{ echo $(1)/srx_pkg.sv; ls $(1)/*.sv | grep -v '/srx_pkg\.sv$$' | LC_ALL=C sort; } > $(2)/rtl.f
@echo "elaborating srx_top from $(1)"
@$(YOSYS) -q -l $(2)/elaborate.log -p "read_verilog -lib scripts/gate_enables_cells.v; \
	read_slang --ignore-assertions --top srx_top --blackboxed-module srx_chan $$(tr '\n' ' ' < $(2)/rtl.f); \
	hierarchy -top srx_top; proc; flatten; setattr -set keep 1 t:$$*ff* t:$$mem*; opt_clean; write_json $(2)/design.json" > /dev/null || true
python3 scripts/gate_enables.py generate --design $(2)/design.json --gate-wrapper $(1)/srx_clock_gate.sv \
	--compare $(2)/compare.sv --listing $(2)/listing.json --out $(2)/generate.txt || true
@{ grep -v '/srx_clock_gate\.sv$$' $(2)/rtl.f; printf '%s\n' scripts/gate_enables_gate.sv $(GATE_ENABLES_SIM_MODELS) \
	$(GATE_ENABLES_BENCH) scripts/gate_enables_tb.sv $(2)/compare.sv; } > $(2)/files.f
@echo "lockstep of $(words $(GATE_ENABLES_RUNS)) bench runs, $(GATE_ENABLES_PARALLEL) side by side"
@test -f $(2)/compare.sv && printf '%s\n' $(GATE_ENABLES_RUNS) | xargs -P $(GATE_ENABLES_PARALLEL) -I RUN sh -c \
	'$(call gate_enables_sim,$(2)/files.f,+test=RUN +cases=$(GATE_ENABLES_CASES) +max_errors=$(GATE_ENABLES_MAX_ERRORS),$(2)/cache/RUN,$(2)/logs/RUN.log)' || true
endef

gate_enables_judge = python3 scripts/gate_enables.py judge --listing $(1)/listing.json --logs $(1)/logs \
	--runs $(GATE_ENABLES_RUNS) --start $$(cat $(1)/start) --out $(2)

.PHONY: checks-gate-enables checks-gate-enables-fault

checks-gate-enables:
	$(call gate_enables_runs,$(GATE_ENABLES_RTL),$(GATE_ENABLES_BUILD))
	$(call gate_enables_judge,$(GATE_ENABLES_BUILD),$(GATE_ENABLES_OUT))

# Bad input: the sequencer's control gate without status_taken, so status_valid is not cleared
# when the measurement stream takes the status record between periods.
checks-gate-enables-fault:
	@rm -rf $(CHECKS_FAULTS)/gate_enables_tree
	@mkdir -p $(CHECKS_FAULTS)/gate_enables_tree
	@cp -r $(GATE_ENABLES_RTL) $(CHECKS_FAULTS)/gate_enables_tree/rtl
	@patch -s -p1 -d $(CHECKS_FAULTS)/gate_enables_tree < $(GATE_ENABLES_FAULT_PATCH)
	$(call gate_enables_runs,$(CHECKS_FAULTS)/gate_enables_tree/rtl,$(CHECKS_FAULTS)/gate_enables)
	$(call expect_failure,$(call gate_enables_judge,$(CHECKS_FAULTS)/gate_enables,$(CHECKS_FAULTS)/gate_enables.txt),$(CHECKS_FAULTS)/gate_enables.txt,$(GATE_ENABLES_FAULT_PATTERN))
