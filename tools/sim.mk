# testbench runs in Verilator and in Poppy

PDK_ROOT ?= /opt/pdk
SIM_TESTS ?= workload idle core_reset adc_reset backpressure config epoch bist overrun drift scan scan_bist spectrum
# runs longer than the sign-off bench can take: make sim runs them in both simulators, and the
# test command (sim-long) in poppy alone
SIM_LONG_TESTS ?= sample_count
SIM_PERIOD_NS ?= 7.299
SIM_CASES ?= tests/cases
SIM_THREADS ?= 3
SIM_OUT ?= build/sim

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_RTL ?= rtl/srx_pkg.sv $(filter-out rtl/srx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH ?= $(sort $(wildcard tb/models/*.v tb/models/*.sv)) tb/srx_tb.sv
SIM_SRAMS := 256x32 256x48 256x64

# kit cell and macro models; -v keeps the unused cells out of the elaboration
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(foreach size,$(SIM_SRAMS),$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DEFINES := -DFUNCTIONAL
SIM_PLUSARGS = +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD_NS)

SIM_VERILATOR_DIR := $(SIM_OUT)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/srx_tb
SIM_POPPY_LIST := $(SIM_OUT)/poppy.f
SIM_LOGS := $(SIM_OUT)/logs
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# a run passes on a last line of BENCH PASS with no BENCH FAIL and a zero exit status;
# the simulators' own closing lines start with "- "
sim_verdict = seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $(1) | tail -n 1); \
  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then echo "PASS $(2) ($$seconds ms)"; \
  else echo "FAIL $(2) ($$seconds ms, exit $$rc): $$(grep -m 1 'BENCH FAIL' $(1) || echo "$$last")"; exit 1; fi

.PHONY: sim sim-verilator sim-poppy sim-verilator-build sim-poppy-list sim-long

sim:
	@status=0; \
	$(SIM_MAKE) sim-verilator || status=1; \
	$(SIM_MAKE) sim-poppy || status=1; \
	exit $$status

# verilator, built as the sign-off bench check builds it
sim-verilator-build: $(SIM_VERILATOR_BIN)

$(SIM_VERILATOR_BIN): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_VERILATOR_DIR) $(SIM_LOGS)
	@test -d $(SIM_KIT) || { echo "no PDK at $(SIM_KIT)"; exit 1; }
	@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal $(SIM_DEFINES) --top-module srx_tb \
	  -j $(SIM_THREADS) -Mdir $(SIM_VERILATOR_DIR) -o srx_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_LOGS)/verilator_build.log 2>&1 \
	  || { tail -30 $(SIM_LOGS)/verilator_build.log; exit 1; }; \
	echo "verilator build took $$(( $$(date +%s) - start )) s"

sim-verilator-%: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_LOGS)/verilator
	@start=$$(date +%s%N); \
	$(SIM_VERILATOR_BIN) +test=$* $(SIM_PLUSARGS) > $(SIM_LOGS)/verilator/$*.log 2>&1; rc=$$?; \
	$(call sim_verdict,$(SIM_LOGS)/verilator/$*.log,verilator $*)

sim-verilator: $(SIM_VERILATOR_BIN)
	@status=0; for test in $(SIM_TESTS) $(SIM_LONG_TESTS); do $(SIM_MAKE) sim-verilator-$$test || status=1; done; exit $$status

# poppy, four-state; it compiles at every run and keeps its work in a cache
sim-poppy-list:
	@mkdir -p $(SIM_OUT)
	@test -d $(SIM_KIT) || { echo "no PDK at $(SIM_KIT)"; exit 1; }
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_POPPY_LIST)

sim-poppy-%: sim-poppy-list
	@mkdir -p $(SIM_LOGS)/poppy
	@start=$$(date +%s%N); \
	poppy sim $(SIM_DEFINES) -f $(SIM_POPPY_LIST) --top srx_tb --threads $(SIM_THREADS) \
	  --cache $(SIM_OUT)/poppy_cache +test=$* $(SIM_PLUSARGS) > $(SIM_LOGS)/poppy/$*.log 2>&1; rc=$$?; \
	$(call sim_verdict,$(SIM_LOGS)/poppy/$*.log,poppy $*)

sim-poppy: sim-poppy-list
	@status=0; for test in $(SIM_TESTS) $(SIM_LONG_TESTS); do $(SIM_MAKE) sim-poppy-$$test || status=1; done; exit $$status

sim-long: sim-poppy-list
	@status=0; for test in $(SIM_LONG_TESTS); do $(SIM_MAKE) sim-poppy-$$test || status=1; done; exit $$status

# workload from a power-up state that no reset edge clears, in verilator and poppy;
# poppy runs the design in two states from zero, because a four-state start gives the
# partitions' reset an X-to-0 edge that clears them
SIM_POWERUP_BENCH ?= $(SIM_BENCH) tb/srx_powerup_tb.sv
SIM_POWERUP_DIR := $(SIM_OUT)/powerup
SIM_POWERUP_BIN := $(SIM_POWERUP_DIR)/verilator/srx_powerup_tb

.PHONY: sim-powerup

$(SIM_POWERUP_BIN): $(SIM_RTL) $(SIM_POWERUP_BENCH) tools/sim.mk
	@mkdir -p $(SIM_POWERUP_DIR)/verilator
	@test -d $(SIM_KIT) || { echo "no PDK at $(SIM_KIT)"; exit 1; }
	@verilator --binary --timing -Wno-fatal $(SIM_DEFINES) --top-module srx_powerup_tb \
	  -j $(SIM_THREADS) -Mdir $(SIM_POWERUP_DIR)/verilator -o srx_powerup_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_POWERUP_BENCH) > $(SIM_POWERUP_DIR)/verilator_build.log 2>&1 \
	  || { tail -30 $(SIM_POWERUP_DIR)/verilator_build.log; exit 1; }

sim-powerup: $(SIM_POWERUP_BIN)
	@status=0; \
	start=$$(date +%s%N); \
	$(SIM_POWERUP_BIN) +test=workload $(SIM_PLUSARGS) > $(SIM_POWERUP_DIR)/verilator.log 2>&1; rc=$$?; \
	( $(call sim_verdict,$(SIM_POWERUP_DIR)/verilator.log,verilator powerup) ) || status=1; \
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_POWERUP_BENCH) > $(SIM_POWERUP_DIR)/poppy.f; \
	start=$$(date +%s%N); \
	poppy sim $(SIM_DEFINES) -f $(SIM_POWERUP_DIR)/poppy.f --top srx_powerup_tb --threads $(SIM_THREADS) \
	  --two-state=0 --two-state-module srx_top --cache $(SIM_OUT)/poppy_cache +test=workload $(SIM_PLUSARGS) > $(SIM_POWERUP_DIR)/poppy.log 2>&1; rc=$$?; \
	( $(call sim_verdict,$(SIM_POWERUP_DIR)/poppy.log,poppy powerup) ) || status=1; \
	exit $$status
