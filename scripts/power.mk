# Idle against full-load power: the bench's idle and workload runs in Verilator, traced over their
# steady-state windows, and their RTL activity put on the flat netlist at the typical corner.
POWER_DIR := $(CHECKS_BUILD)/power
POWER_TRACE := $(POWER_DIR)/verilator/power_trace
POWER_RUN = $(POWER_TRACE) +test=$* $(SIM_PLUSARGS)

$(POWER_TRACE): $(SIM_RTL) $(SIM_BENCH) scripts/power_trace.sv
	@mkdir -p $(POWER_DIR)/verilator
	verilator --binary --timing -Wno-fatal $(SIM_DEFINES) --top-module power_trace --timescale 1ps/1ps --trace-saif --trace-underscore \
		-j 2 -Mdir $(POWER_DIR)/verilator -o power_trace $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) scripts/power_trace.sv \
		> $(POWER_DIR)/verilator_build.log 2>&1 || { tail -20 $(POWER_DIR)/verilator_build.log; exit 1; }

$(POWER_DIR)/%.act: $(POWER_TRACE)
	$(POWER_RUN) > $(POWER_DIR)/$*.log 2>&1 || true
	@grep -q "^BENCH PASS" $(POWER_DIR)/$*.log || { echo "the $* run did not pass"; tail -5 $(POWER_DIR)/$*.log; exit 1; }
	@from=$$(sed -n 's/^FIGURE $*_start_ns //p' $(POWER_DIR)/$*.log); to=$$(sed -n 's/^FIGURE $*_end_ns //p' $(POWER_DIR)/$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "the $* run printed no window"; exit 1; }; \
	echo "$*: tracing $$from ns to $$to ns"; \
	$(POWER_RUN) +trace_from_ns=$$from +trace_to_ns=$$to +trace_file=$(POWER_DIR)/$*.saif > $(POWER_DIR)/$*_trace.log 2>&1; \
	python3 scripts/saif_activity.py $(POWER_DIR)/$*.saif --scope power_trace.bench.dut --from-ns $$from --to-ns $$to --out $@

checks-power: $(POWER_DIR)/idle.act $(POWER_DIR)/workload.act
	@rm -f $(POWER_DIR)/idle_power.txt $(POWER_DIR)/workload_power.txt
	$(call flat_session,typ,func,$(POWER_DIR)/idle_power.txt,,scripts/power_activity.tcl,POWER_ACTIVITY=$(POWER_DIR)/idle.act POWER_GATE_CELLS='sg13g2_slgcp*')
	$(call flat_session,typ,func,$(POWER_DIR)/workload_power.txt,,scripts/power_activity.tcl,POWER_ACTIVITY=$(POWER_DIR)/workload.act POWER_GATE_CELLS='sg13g2_slgcp*')
	python3 scripts/power_ratio.py --idle $(POWER_DIR)/idle_power.txt --workload $(POWER_DIR)/workload_power.txt \
		--bench-log $(POWER_DIR)/idle.log --bench-log $(POWER_DIR)/workload.log --max-percent $(CHECKS_MAX_IDLE_PERCENT) \
		--min-annotated $(CHECKS_MIN_ANNOTATED_PERCENT) --out $(CHECKS_OUT)/power_ratio.txt

checks-power-fault:
	$(call expect_failure,python3 scripts/power_ratio.py --idle $(CHECKS_CASES)/power/idle.txt --workload $(CHECKS_CASES)/power/workload.txt \
		--max-percent $(CHECKS_MAX_IDLE_PERCENT) --min-annotated $(CHECKS_MIN_ANNOTATED_PERCENT) --out $(CHECKS_FAULTS)/power_ratio.txt,$(CHECKS_FAULTS)/power_ratio.txt,ratio 20.7%)
