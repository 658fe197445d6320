# Idle against full-load standard-cell power: the bench's idle and workload runs on the final netlists
# in the simulator, dumped over their windows, and every net of the flat design annotated from the dump.
# The same reports give each cell's share, which the breakdown sorts by part of the clock structure.
include tools/power_sim.mk

POWER_DIR := $(CHECKS_BUILD)/power
POWER_LIST := $(POWER_DIR)/files.f
POWER_CACHE := $(POWER_DIR)/cache
POWER_SCOPE := power_trace/bench/dut
POWER_CORNERS := slow typ
POWER_RUNS := idle workload

# code periods traced at the end of each window, 0 for the whole window
POWER_PERIODS_idle ?= 0
POWER_PERIODS_workload ?= 2

POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(run)_$(corner).txt))

.PHONY: power-list power-trace-% power-report-%

power-list:
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' rtl/srx_pkg.sv $(CHECKS_CHAN_NETLIST) $(CHECKS_TOP_NETLIST) $(SIM_MODELS) $(SIM_BENCH) scripts/power_trace.sv > $(POWER_LIST)

# A plain run gives the verdict and the window, and a second run with the same start dumps the window.
power-trace-%: power-list
	@rm -f $(POWER_DIR)/$*.vcd $(POWER_DIR)/$*.span
	@echo "$*: gate-level run from $(POWER_SIM_START_NAME)"
	@start=$$(date +%s); $(call power_sim,$*,,$(POWER_LIST),$(POWER_CACHE),$(POWER_DIR)/$*.log) || true; \
	echo "$*: plain run took $$(( $$(date +%s) - start )) s"
	@window=$$(python3 scripts/power_window.py window --log $(POWER_DIR)/$*.log --run $* --periods $(POWER_PERIODS_$*)) \
		|| { tail -5 $(POWER_DIR)/$*.log; exit 1; }; \
	set -- $$window; echo "$*: dumping $$1 ns to $$2 ns, $$3 of $$4 code periods"; \
	start=$$(date +%s); \
	$(call power_sim,$*,+trace_from_ns=$$1 +trace_to_ns=$$2 +trace_file=$(POWER_DIR)/$*.vcd,$(POWER_LIST),$(POWER_CACHE),$(POWER_DIR)/$*_trace.log) || true; \
	echo "$*: dump run took $$(( $$(date +%s) - start )) s"; \
	if ! grep -q "^TRACE " $(POWER_DIR)/$*_trace.log || grep -q "BENCH FAIL" $(POWER_DIR)/$*_trace.log; then \
		echo "$*: the dump run did not reach the end of its window"; tail -5 $(POWER_DIR)/$*_trace.log; exit 1; fi; \
	python3 scripts/power_window.py span --vcd $(POWER_DIR)/$*.vcd --run $* --from-ns $$1 --to-ns $$2 --periods $$3 --of $$4 \
		--out $(POWER_DIR)/$*.span

# one timer session a run and corner, named RUN_CORNER
power-report-%:
	$(call flat_session,$(lastword $(subst _, ,$*)),func,$(POWER_DIR)/$*.txt,,scripts/power_activity.tcl,POWER_VCD=$(POWER_DIR)/$(firstword $(subst _, ,$*)).vcd POWER_SCOPE=$(POWER_SCOPE) POWER_WINDOW="$$(cat $(POWER_DIR)/$(firstword $(subst _, ,$*)).span)" POWER_INSTANCES=$(POWER_DIR)/$*.cells)

# The dumps take about 1.5 GB a code period of the workload, so they go once both corners are read.
checks-power:
	@rm -f $(POWER_REPORTS) $(POWER_DIR)/*.span
	@status=0; for run in $(POWER_RUNS); do $(CHECKS_MAKE) power-trace-$$run || status=1; done; \
	$(CHECKS_MAKE) -j 2 THREADS=2 $(foreach report,$(POWER_REPORTS),power-report-$(basename $(notdir $(report)))) || status=1; \
	rm -f $(POWER_DIR)/*.vcd
	python3 scripts/power_ratio.py $(foreach report,$(POWER_REPORTS),--report $(report)) \
		$(foreach run,$(POWER_RUNS),--bench-log $(POWER_DIR)/$(run).log --span $(POWER_DIR)/$(run).span) \
		--start "$(POWER_SIM_START_NAME)" --max-percent $(CHECKS_MAX_IDLE_PERCENT) --min-annotated $(CHECKS_MIN_ANNOTATED_PERCENT) \
		--out $(CHECKS_OUT)/power_ratio.txt
	@status=0; for corner in $(POWER_CORNERS); do \
		python3 scripts/power_breakdown.py --top $(CHECKS_TOP_NETLIST) --block $(CHECKS_CHAN_NETLIST) $(foreach lib,$(CHECKS_LIBS),--liberty $(lib)) \
			$(foreach macro,$(CHECKS_MACROS),--macro $(macro)) --idle $(POWER_DIR)/idle_$$corner.cells --workload $(POWER_DIR)/workload_$$corner.cells --corner $$corner \
			--out $(CHECKS_OUT)/power_breakdown_$$corner.txt > /dev/null || status=1; \
	done; exit $$status

checks-power-fault:
	$(call expect_failure,python3 scripts/power_ratio.py $(foreach report,$(POWER_REPORTS),--report $(CHECKS_CASES)/power/$(notdir $(report))) \
		--start "$(POWER_SIM_START_NAME)" --max-percent $(CHECKS_MAX_IDLE_PERCENT) --min-annotated $(CHECKS_MIN_ANNOTATED_PERCENT) \
		--out $(CHECKS_FAULTS)/power_ratio.txt,$(CHECKS_FAULTS)/power_ratio.txt,slow corner: .*ratio 20.7%)
