include tools/scan_sim.mk

CHECKS_OUT ?= runs/checks
CHECKS_BUILD ?= build/checks
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECKS_CASES := tests/cases/checks

# final netlists, layouts and parasitics
CHECKS_STAGE ?= 6_final
CHECKS_CHAN_NETLIST ?= $(B)/$(CHECKS_STAGE).v
CHECKS_TOP_NETLIST ?= $(T)/$(CHECKS_STAGE).v
CHECKS_CHAN_DEF ?= $(B)/$(CHECKS_STAGE).def
CHECKS_TOP_DEF ?= $(T)/$(CHECKS_STAGE).def
CHECKS_CHAN_GDS ?= $(B)/$(CHECKS_STAGE).gds
CHECKS_TOP_GDS ?= $(T)/$(CHECKS_STAGE).gds
CHECKS_SPEF_DIR_CHAN ?= $(B)
CHECKS_SPEF_DIR_TOP ?= $(T)
CHECKS_TOP_RTL ?= $(TOP_RTL)
CHECKS_TOP_SYNTH ?= $(T)/1_synth.v
checks_spef = $($(1))/$(CHECKS_STAGE)_$(2).spef

# A trial (CHECKS_TRIAL=1) times with whatever SPEF exists, for a level that is not routed yet.
CHECKS_TRIAL ?= 0

# limits of the specification that sign-off does not measure
CHECKS_MAX_INSERTION_NS := 5.1
CHECKS_MAX_SKEW_NS := 0.7
# release targets, under the limits above
CHECKS_TARGET_INSERTION_NS := 2.90
CHECKS_TARGET_SKEW_NS := 0.62
CHECKS_MAX_IDLE_PERCENT := 15
CHECKS_MIN_GATED_PERCENT := 90
CHECKS_MAX_HOLD_PERCENT := 10
CHECKS_MAX_CHANNEL_UM := 25
# least share of registers and clock gates that take the RTL activity
CHECKS_MIN_ANNOTATED_PERCENT := 90

CHECKS_MACROS = $(CHAN_MACROS) $(TOP_MACROS)
CHECKS_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(CHECKS_MACROS),$(call macro_lef,$(macro)))
CHECKS_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(CHECKS_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECKS_KIT_TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECKS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CHECKS_CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(CHECKS_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# one session of the timer on both levels flat: corner $(1), mode $(2), report $(3), extra SDC $(4), script $(5)
define flat_session
@mkdir -p $(dir $(3))
@echo "$(notdir $(5)): $(2) mode at the $(1) corner"
@CORNER=$(1) MODE=$(2) FLAT_OUT=$(3) FLAT_EXTRA_SDC=$(4) FLAT_SDC=constraints/$(TOP)_$(2).sdc \
FLAT_MACROS="$(CHECKS_MACROS)" FLAT_LEFS="$(CHECKS_LEFS)" FLAT_NETLISTS="$(CHECKS_CHAN_NETLIST) $(CHECKS_TOP_NETLIST)" \
FLAT_TOP=$(TOP) FLAT_BLOCK=$(CHAN) FLAT_TRIAL=$(CHECKS_TRIAL) \
FLAT_TOP_SPEF=$(call checks_spef,CHECKS_SPEF_DIR_TOP,$(1)) FLAT_BLOCK_SPEF=$(call checks_spef,CHECKS_SPEF_DIR_CHAN,$(1)) \
$(6) $(PNR) $(5) > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; true; }
endef

# A check must fail on its bad input: command $(1), result file $(2), a pattern that the result must hold.
define expect_failure
@mkdir -p $(CHECKS_FAULTS)
@$(1) > /dev/null; status=$$?; \
if [ $$status -eq 1 ] && grep -q "^result  FAIL" $(2) && grep -qE -- "$(3)" $(2); then echo "$(notdir $(basename $(2))): fails on its bad input"; \
else echo "$(notdir $(basename $(2))): did not fail on its bad input (exit $$status)"; cat $(2); exit 1; fi
endef

CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS := checks-flat-timing checks-clock-latency checks-clock-cells checks-power checks-clock-gates checks-hold-buffers checks-channels \
	checks-manufacturing checks-scan checks-reset checks-scan-enable checks-reset-tree checks-gate-enables checks-crosstalk checks-crosstalk-top \
	checks-powerup checks-port-wires checks-spares checks-cell-counts checks-pin-end-drop
CHECKS_FAULT_TARGETS := $(addsuffix -fault,$(filter-out checks-crosstalk-top checks-powerup,$(CHECKS)))

.PHONY: checks checks-faults checks-clock-cells checks-clock-cells-fault checks-cell-counts checks-cell-counts-fault checks-trial-gds-$(CHAN) checks-trial-gds-$(TOP) $(CHECKS) $(CHECKS_FAULT_TARGETS)

# The checks read both levels' final layouts, netlists, parasitics and the partition's views, so
# they build them first. A caller that has just built them passes CHECKS_INPUTS empty.
CHECKS_INPUTS ?= checks-inputs

.PHONY: checks-inputs
checks-inputs: chan-views top-gds

checks: $(CHECKS_INPUTS)
	@status=0; for check in $(CHECKS); do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

checks-faults:
	@status=0; for check in $(CHECKS_FAULT_TARGETS); do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

# flat timing, each mode and corner in a session of its own
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

checks-flat-timing:
	@rm -f $(FLAT_SESSIONS:%=$(CHECKS_BUILD)/flat_timing/%.txt)
	@for session in $(FLAT_SESSIONS); do $(CHECKS_MAKE) flat-timing-$$session; done
	python3 scripts/flat_timing.py $(FLAT_SESSIONS:%=$(CHECKS_BUILD)/flat_timing/%.txt) --out $(CHECKS_OUT)/flat_timing.txt

flat-timing-%:
	$(call flat_session,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(CHECKS_BUILD)/flat_timing/$*.txt,,scripts/flat_timing.tcl)

# Two bad inputs: an uncertainty that takes nearly the whole period, and a partition SPEF
# without its first net, which leaves that net's driver unannotated in every instance.
FLAT_FAULT_SPEF = $(CHECKS_FAULTS)/flat_timing/$(CHAN)_slow_short.spef

checks-flat-timing-fault:
	@rm -f $(CHECKS_FAULTS)/flat_timing/func_slow.txt $(CHECKS_FAULTS)/flat_timing/func_slow_unannotated.txt
	$(call flat_session,slow,func,$(CHECKS_FAULTS)/flat_timing/func_slow.txt,$(CHECKS_CASES)/flat_timing_overclock.sdc,scripts/flat_timing.tcl)
	$(call expect_failure,python3 scripts/flat_timing.py $(CHECKS_FAULTS)/flat_timing/func_slow.txt --modes func --corners slow \
		--out $(CHECKS_FAULTS)/flat_timing.txt,$(CHECKS_FAULTS)/flat_timing.txt,setup WNS -)
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
		$(call checks_spef,CHECKS_SPEF_DIR_CHAN,slow) > $(FLAT_FAULT_SPEF)
	$(call flat_session,slow,func,$(CHECKS_FAULTS)/flat_timing/func_slow_unannotated.txt,,scripts/flat_timing.tcl,FLAT_BLOCK_SPEF=$(FLAT_FAULT_SPEF))
	$(call expect_failure,python3 scripts/flat_timing.py $(CHECKS_FAULTS)/flat_timing/func_slow_unannotated.txt --modes func --corners slow \
		--out $(CHECKS_FAULTS)/flat_timing_unannotated.txt,$(CHECKS_FAULTS)/flat_timing_unannotated.txt,[1-9][0-9]* drivers with a load without SPEF values)
	@rm -f $(FLAT_FAULT_SPEF)

# insertion delay and skew of the core clock, flat, at the slow corner, over every register and
# macro clock pin
CLOCK_LATENCY_BOUNDS = --max-insertion $(CHECKS_MAX_INSERTION_NS) --max-skew $(CHECKS_MAX_SKEW_NS) \
	--target-insertion $(CHECKS_TARGET_INSERTION_NS) --target-skew $(CHECKS_TARGET_SKEW_NS)

checks-clock-latency:
	@rm -f $(CHECKS_BUILD)/clock_latency/func_slow.txt
	$(call flat_session,slow,func,$(CHECKS_BUILD)/clock_latency/func_slow.txt,,scripts/clock_latency.tcl,LATENCY_CLOCK=core_clk)
	python3 scripts/clock_latency.py $(CHECKS_BUILD)/clock_latency/func_slow.txt $(CLOCK_LATENCY_BOUNDS) \
		--out $(CHECKS_OUT)/clock_latency.txt

checks-clock-latency-fault:
	$(call flat_session,slow,func,$(CHECKS_FAULTS)/clock_latency/func_slow.txt,$(CHECKS_CASES)/clock_latency_source.sdc,scripts/clock_latency.tcl,LATENCY_CLOCK=core_clk)
	$(call expect_failure,python3 scripts/clock_latency.py $(CHECKS_FAULTS)/clock_latency/func_slow.txt $(CLOCK_LATENCY_BOUNDS) \
		--out $(CHECKS_FAULTS)/clock_latency.txt,$(CHECKS_FAULTS)/clock_latency.txt,from ([6-9]|[1-9][0-9]+)\.[0-9]+ ns at)
	$(call flat_session,slow,func,$(CHECKS_FAULTS)/clock_latency/func_slow_macro.txt,$(CHECKS_CASES)/clock_latency_macro.sdc,scripts/clock_latency.tcl,LATENCY_CLOCK=core_clk)
	$(call expect_failure,python3 scripts/clock_latency.py $(CHECKS_FAULTS)/clock_latency/func_slow_macro.txt $(CLOCK_LATENCY_BOUNDS) \
		--out $(CHECKS_FAULTS)/clock_latency_macro.txt,$(CHECKS_FAULTS)/clock_latency_macro.txt,from [0-9.]+ ns at u_raw\.g_macro\[0\]\.u_sram\.u_macro/A_CLK)
	@grep -q "at u_raw.g_macro\[0\].u_sram.u_macro/A_CLK" $(CHECKS_FAULTS)/clock_latency_macro.txt \
		&& grep -q "skew [0-9.]* ns over the limit" $(CHECKS_FAULTS)/clock_latency_macro.txt \
		|| { echo "clock_latency: the early SRAM clock pin did not break the skew limit"; exit 1; }
	$(call expect_failure,python3 scripts/clock_latency.py $(CHECKS_CASES)/clock_latency_targets.txt $(CLOCK_LATENCY_BOUNDS) \
		--out $(CHECKS_FAULTS)/clock_latency_targets.txt,$(CHECKS_FAULTS)/clock_latency_targets.txt,skew 0.650 ns over the target)
	@grep -q "insertion delay 2.950 ns over the target" $(CHECKS_FAULTS)/clock_latency_targets.txt \
		&& ! grep -q "over the limit" $(CHECKS_FAULTS)/clock_latency_targets.txt \
		|| { echo "clock_latency: the targets were not judged apart from the limits"; exit 1; }

# Cells on the core clock's paths at each level against the clock tree stage's netlist, which is
# written again from that stage's database, since the partition's flow writes none.
CLOCK_CELLS_OUT = $(CHECKS_BUILD)/clock_cells
CLOCK_CELLS_LIBS = $(foreach lib,$(CHECKS_LIBS),--liberty $(lib))

checks-clock-cells:
	@mkdir -p $(CLOCK_CELLS_OUT)
	@for level in $(CHAN) $(TOP); do \
		rm -f $(CLOCK_CELLS_OUT)/$${level}_4_1_clock_tree.v; \
		NETLIST_DB=build/$$level/4_1_clock_tree.odb NETLIST_OUT=$(CLOCK_CELLS_OUT)/$${level}_4_1_clock_tree.v \
			$(PNR) scripts/write_netlist.tcl > $(CLOCK_CELLS_OUT)/$${level}_4_1_clock_tree.log 2>&1 \
			|| tail -5 $(CLOCK_CELLS_OUT)/$${level}_4_1_clock_tree.log; \
	done
	python3 scripts/clock_cells.py --level $(CHAN) $(CHECKS_CHAN_NETLIST) $(CLOCK_CELLS_OUT)/$(CHAN)_4_1_clock_tree.v \
		--level $(TOP) $(CHECKS_TOP_NETLIST) $(CLOCK_CELLS_OUT)/$(TOP)_4_1_clock_tree.v $(CLOCK_CELLS_LIBS) --block $(CHAN) \
		--clock core_clk --out $(CHECKS_OUT)/clock_cells.txt

# Bad inputs: a level whose leaf buffer was resized and one register clocked through an added
# buffer, with an antenna diode on the root net that must not be named, and the same level with
# its leaf buffer removed and nothing else changed.
CLOCK_CELLS_CASE = $(CHECKS_CASES)/clock_cells

checks-clock-cells-fault:
	$(call expect_failure,python3 scripts/clock_cells.py --level clock_pair $(CLOCK_CELLS_CASE)/final.v $(CLOCK_CELLS_CASE)/planned.v \
		--liberty $(firstword $(CHECKS_LIBS)) --block clock_block --out $(CHECKS_FAULTS)/clock_cells.txt,$(CHECKS_FAULTS)/clock_cells.txt,added: repair_buffer .sg13g2_buf_1.)
	@grep -q "resized: clkbuf_leaf_0_core_clk sg13g2_buf_8 to sg13g2_buf_2" $(CHECKS_FAULTS)/clock_cells.txt && ! grep -q "root_diode" $(CHECKS_FAULTS)/clock_cells.txt \
		|| { echo "clock_cells: the resized buffer was not named, or the diode was"; exit 1; }
	$(call expect_failure,python3 scripts/clock_cells.py --level clock_pair $(CLOCK_CELLS_CASE)/removed.v $(CLOCK_CELLS_CASE)/planned.v \
		--liberty $(firstword $(CHECKS_LIBS)) --block clock_block --out $(CHECKS_FAULTS)/clock_cells_removed.txt,$(CHECKS_FAULTS)/clock_cells_removed.txt,gone: clkbuf_leaf_0_core_clk .sg13g2_buf_8.)
	@grep -q "0 added since, 0 moved onto the clock since, 0 resized since, 1 gone since" $(CHECKS_FAULTS)/clock_cells_removed.txt \
		|| { echo "clock_cells: the removed buffer was not the only change found"; exit 1; }

# Cell counts of each level, synthesized and final, with spares and trees apart. There is no bound.
CELL_COUNTS_LEVELS = --level $(CHAN) $(B)/1_synth.v $(CHECKS_CHAN_NETLIST) $(CHECKS_CHAN_DEF) $(B)/spare_cells.txt \
	--level $(TOP) $(CHECKS_TOP_SYNTH) $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_DEF) $(T)/spare_cells.txt
CELL_COUNTS_ARGS = $(foreach lib,$(CHECKS_LIBS),--liberty $(lib)) --block $(CHAN) --clock core_clk --clock adc_clk

checks-cell-counts:
	python3 scripts/cell_counts.py $(CELL_COUNTS_LEVELS) $(CELL_COUNTS_ARGS) --out $(CHECKS_OUT)/cell_counts.txt

# The counts can only fail to run: on a spare list with one line cut short, and on a missing layout.
CELL_COUNTS_FAULTS = $(CHECKS_FAULTS)/cell_counts

checks-cell-counts-fault:
	@mkdir -p $(CELL_COUNTS_FAULTS)
	@awk -F '\t' 'NR == 5 { NF = 4 } { print }' OFS='\t' $(B)/spare_cells.txt > $(CELL_COUNTS_FAULTS)/spare_cells_short.txt
	@python3 scripts/cell_counts.py --level $(CHAN) $(B)/1_synth.v $(CHECKS_CHAN_NETLIST) $(CHECKS_CHAN_DEF) \
		$(CELL_COUNTS_FAULTS)/spare_cells_short.txt $(CELL_COUNTS_ARGS) --out $(CELL_COUNTS_FAULTS)/short.txt > /dev/null; \
	status=$$?; [ $$status -eq 2 ] && grep -q "^result  FAIL, could not run: unread line in" $(CELL_COUNTS_FAULTS)/short.txt \
		&& echo "cell_counts: fails on a cut spare list" || { echo "cell_counts: did not fail on a cut spare list (exit $$status)"; exit 1; }
	@python3 scripts/cell_counts.py --level $(CHAN) $(B)/1_synth.v $(CHECKS_CHAN_NETLIST) $(CELL_COUNTS_FAULTS)/absent.def \
		$(B)/spare_cells.txt $(CELL_COUNTS_ARGS) --out $(CELL_COUNTS_FAULTS)/absent.txt > /dev/null; \
	status=$$?; [ $$status -eq 2 ] && grep -q "^result  FAIL, could not run: missing input" $(CELL_COUNTS_FAULTS)/absent.txt \
		&& echo "cell_counts: fails on a missing layout" || { echo "cell_counts: did not fail on a missing layout (exit $$status)"; exit 1; }

include scripts/power.mk
include scripts/scan_enable.mk
include scripts/reset_tree.mk
include scripts/gate_enables.mk
include scripts/pin_end_drop.mk

# flops behind clock gates
checks-clock-gates:
	python3 scripts/clock_gated_share.py --top $(CHECKS_TOP_NETLIST) --block $(CHECKS_CHAN_NETLIST) $(foreach lib,$(CHECKS_LIBS),--liberty $(lib)) \
		--min-percent $(CHECKS_MIN_GATED_PERCENT) --list $(CHECKS_BUILD)/ungated_flops.txt --out $(CHECKS_OUT)/clock_gated_share.txt

checks-clock-gates-fault:
	$(call expect_failure,python3 scripts/clock_gated_share.py --top $(CHECKS_CASES)/clock_gates/top.v --block $(CHECKS_CASES)/clock_gates/block.v \
		--liberty $(firstword $(CHECKS_LIBS)) --min-percent $(CHECKS_MIN_GATED_PERCENT) --out $(CHECKS_FAULTS)/clock_gated_share.txt,$(CHECKS_FAULTS)/clock_gated_share.txt,1 of 4 flops)

# hold-buffer area in each level
checks-hold-buffers:
	python3 scripts/hold_buffer_area.py --def $(CHECKS_CHAN_DEF) --def $(CHECKS_TOP_DEF) $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) \
		--max-percent $(CHECKS_MAX_HOLD_PERCENT) --out $(CHECKS_OUT)/hold_buffer_area.txt

checks-hold-buffers-fault:
	$(call expect_failure,python3 scripts/hold_buffer_area.py --def $(CHECKS_CASES)/hold_buffers.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
		--max-percent $(CHECKS_MAX_HOLD_PERCENT) --out $(CHECKS_FAULTS)/hold_buffer_area.txt,$(CHECKS_FAULTS)/hold_buffer_area.txt,45.61%)

# channels between the partitions, and the partition's utilization from the floorplan check
checks-channels:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_FLOORPLAN) --def $(CHECKS_CHAN_DEF) > $(CHECKS_BUILD)/floorplan_$(CHAN).txt || true
	python3 scripts/channel_width.py --def $(CHECKS_TOP_DEF) $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) --block $(CHAN) \
		--utilization $(CHECKS_BUILD)/floorplan_$(CHAN).txt --max-channel $(CHECKS_MAX_CHANNEL_UM) --out $(CHECKS_OUT)/channel_width.txt

checks-channels-fault:
	$(call expect_failure,python3 scripts/channel_width.py --def $(CHECKS_CASES)/channels/wide_channel.def --lef $(CHECKS_CASES)/channels/block.lef \
		--block quadrant --utilization $(CHECKS_CASES)/channels/utilization.txt --max-channel $(CHECKS_MAX_CHANNEL_UM) \
		--out $(CHECKS_FAULTS)/channel_width.txt,$(CHECKS_FAULTS)/channel_width.txt,along y: 34.00 um)
	$(call expect_failure,python3 scripts/channel_width.py --def $(CHECKS_CASES)/channels/wide_channel.def --lef $(CHECKS_CASES)/channels/block.lef \
		--block quadrant --utilization $(CHECKS_CASES)/channels/missing_view.txt --max-channel 34 \
		--out $(CHECKS_FAULTS)/channel_width_view.txt,$(CHECKS_FAULTS)/channel_width_view.txt,LEF view: not every one: missing RM_IHPSG13_1P_256x32_c2_bm_bist)

# manufacturability rules on each level's merged GDS
MANUFACTURING_ARGS = $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) --tech-lef $(CHECKS_KIT_TECH_LEF) --map $(CHECKS_LAYER_MAP)

checks-manufacturing:
	@status=0; for level in $(CHAN) $(TOP); do $(CHECKS_MAKE) checks-manufacturing-$$level || status=1; done; exit $$status

checks-manufacturing-$(CHAN):
	$(CHECKS_KLAYOUT_PYTHON) scripts/manufacturing_rules.py --gds $(CHECKS_CHAN_GDS) --def $(CHECKS_CHAN_DEF) $(MANUFACTURING_ARGS) \
		--settings flow/$(CHAN).tcl --clock core_clk --out $(CHECKS_OUT)/manufacturing_$(CHAN).txt

checks-manufacturing-$(TOP):
	$(CHECKS_KLAYOUT_PYTHON) scripts/manufacturing_rules.py --gds $(CHECKS_TOP_GDS) --def $(CHECKS_TOP_DEF) $(MANUFACTURING_ARGS) \
		--settings flow/$(TOP).tcl --clock core_clk --clock adc_clk --block $(CHAN) --out $(CHECKS_OUT)/manufacturing_$(TOP).txt

# Layouts streamed from a level's DEF with the kit's cells, for trial runs on placed designs. The top
# takes the partition's layout from CHECKS_TRIAL_BLOCK_GDS.
CHECKS_TRIAL_GDS := $(CHECKS_BUILD)/gds
CHECKS_TRIAL_BLOCK_GDS ?= $(CHECKS_TRIAL_GDS)/$(CHAN).gds

checks-trial-gds-$(CHAN):
	@mkdir -p $(CHECKS_TRIAL_GDS)
	$(CHECKS_KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(CHECKS_CHAN_DEF) $(foreach lef,$(CHECKS_LEFS),--lef $(lef)) \
		$(foreach gds,$(CHECKS_CELL_GDS),--gds $(gds)) --map $(CHECKS_LAYER_MAP) --out $(CHECKS_TRIAL_GDS)/$(CHAN).gds \
		> $(CHECKS_TRIAL_GDS)/$(CHAN).log 2>&1

checks-trial-gds-$(TOP):
	@mkdir -p $(CHECKS_TRIAL_GDS)
	$(CHECKS_KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(CHECKS_TOP_DEF) $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) \
		$(foreach gds,$(CHECKS_CELL_GDS) $(CHECKS_TRIAL_BLOCK_GDS),--gds $(gds)) --map $(CHECKS_LAYER_MAP) \
		--out $(CHECKS_TRIAL_GDS)/$(TOP).gds > $(CHECKS_TRIAL_GDS)/$(TOP).log 2>&1

checks-manufacturing-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@$(CHECKS_KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(CHECKS_CASES)/manufacturing/three_faults.def $(foreach lef,$(CHECKS_LEFS),--lef $(lef)) \
		$(foreach gds,$(CHECKS_CELL_GDS),--gds $(gds)) --map $(CHECKS_LAYER_MAP) --out $(CHECKS_FAULTS)/three_faults.gds > $(CHECKS_FAULTS)/three_faults.log 2>&1
	$(call expect_failure,$(CHECKS_KLAYOUT_PYTHON) scripts/manufacturing_rules.py --gds $(CHECKS_FAULTS)/three_faults.gds \
		--def $(CHECKS_CASES)/manufacturing/three_faults.def $(MANUFACTURING_ARGS) --settings flow/$(CHAN).tcl --clock core_clk --out $(CHECKS_FAULTS)/manufacturing.txt,$(CHECKS_FAULTS)/manufacturing.txt,1 on or within spacing)
	@grep -q "first clock_root" $(CHECKS_FAULTS)/manufacturing.txt && grep -q "1 neighbours closer" $(CHECKS_FAULTS)/manufacturing.txt \
		|| { echo "manufacturing: the trunk or padding fault was not found"; exit 1; }
	@$(CHECKS_KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(CHECKS_CASES)/manufacturing/mixed_leaf.def $(foreach lef,$(CHECKS_LEFS),--lef $(lef)) \
		$(foreach gds,$(CHECKS_CELL_GDS),--gds $(gds)) --map $(CHECKS_LAYER_MAP) --out $(CHECKS_FAULTS)/mixed_leaf.gds > $(CHECKS_FAULTS)/mixed_leaf.log 2>&1
	$(call expect_failure,$(CHECKS_KLAYOUT_PYTHON) scripts/manufacturing_rules.py --gds $(CHECKS_FAULTS)/mixed_leaf.gds \
		--def $(CHECKS_CASES)/manufacturing/mixed_leaf.def $(MANUFACTURING_ARGS) --settings flow/$(CHAN).tcl --clock core_clk \
		--out $(CHECKS_FAULTS)/manufacturing_mixed_leaf.txt,$(CHECKS_FAULTS)/manufacturing_mixed_leaf.txt,in 1 nets, first clock_mixed)
	@grep -qF "clock leaf nets that also drive a clock gate: 1 (clock_leaf)" $(CHECKS_FAULTS)/manufacturing_mixed_leaf.txt \
		&& grep -q "0 on or within spacing" $(CHECKS_FAULTS)/manufacturing_mixed_leaf.txt && grep -q " 0 neighbours closer" $(CHECKS_FAULTS)/manufacturing_mixed_leaf.txt \
		|| { echo "manufacturing: the gate's leaf was not taken as a leaf, or another rule failed"; exit 1; }

# scan shift through every chain of each level, on the kit's cell models
CHECKS_CHAN_CHAINS ?= $(B)/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(T)/scan_chains.txt
SCAN_LIBERTY = $(foreach lib,$(CHECKS_LIBS),--liberty $(lib))
SCAN_EXTRA_$(CHAN) =
SCAN_EXTRA_$(TOP) = --block $(CHAN) --block-chains $(CHECKS_CHAN_CHAINS) --extra $(CHECKS_CHAN_NETLIST)
SCAN_NETLIST_$(CHAN) = $(CHECKS_CHAN_NETLIST)
SCAN_NETLIST_$(TOP) = $(CHECKS_TOP_NETLIST)
SCAN_CHAINS_$(CHAN) = $(CHECKS_CHAN_CHAINS)
SCAN_CHAINS_$(TOP) = $(CHECKS_TOP_CHAINS)

checks-scan:
	@status=0; for level in $(CHAN) $(TOP); do $(CHECKS_MAKE) checks-scan-$$level || status=1; done; exit $$status

checks-scan-%:
	@mkdir -p $(CHECKS_BUILD)/scan/$*
	@rm -f $(addprefix $(CHECKS_BUILD)/scan/$*/,scan_shift_tb.sv files.f sim.log sim.log.exit)
	python3 scripts/scan_shift.py bench --netlist $(SCAN_NETLIST_$*) --top $* --chains $(SCAN_CHAINS_$*) $(SCAN_EXTRA_$*) $(SCAN_LIBERTY) \
		--bench $(CHECKS_BUILD)/scan/$*/scan_shift_tb.sv --file-list $(CHECKS_BUILD)/scan/$*/files.f || true
	@echo "scan shift of $* in the simulator"
	@$(call scan_sim,$(CHECKS_BUILD)/scan/$*/files.f,scan_shift_tb,$(CHECKS_BUILD)/scan/$*/sim.log) || true
	python3 scripts/scan_shift.py judge --netlist $(SCAN_NETLIST_$*) --top $* --chains $(SCAN_CHAINS_$*) $(SCAN_EXTRA_$*) $(SCAN_LIBERTY) \
		--log $(CHECKS_BUILD)/scan/$*/sim.log --out $(CHECKS_OUT)/scan_shift_$*.txt

# Bad inputs: a chain one flop short, and a small top with a partition in which one chain gains an
# inverter and another has its two flops swapped. An inverter pair on a third chain must pass.
SCAN_FAULT_CASES := skipped_flop inverted_chain
SCAN_FAULT_ARGS_skipped_flop = --netlist $(CHECKS_CASES)/scan_skipped_flop/netlist.v --top scan_pair \
	--chains $(CHECKS_CASES)/scan_skipped_flop/scan_chains.txt
SCAN_FAULT_ARGS_inverted_chain = --netlist $(CHECKS_CASES)/scan_inverted_chain/top.v --top scan_top \
	--chains $(CHECKS_CASES)/scan_inverted_chain/top_chains.txt --block scan_block \
	--block-chains $(CHECKS_CASES)/scan_inverted_chain/block_chains.txt --extra $(CHECKS_CASES)/scan_inverted_chain/block.v
SCAN_FAULT_PATTERN_skipped_flop = arrives after 2 cycles instead of 3
SCAN_FAULT_PATTERN_inverted_chain = chain 1: inverts its data

checks-scan-fault:
	@status=0; for case in $(SCAN_FAULT_CASES); do $(CHECKS_MAKE) checks-scan-fault-$$case || status=1; done; exit $$status

checks-scan-fault-%:
	@mkdir -p $(CHECKS_FAULTS)/scan_$*
	@rm -f $(addprefix $(CHECKS_FAULTS)/scan_$*/,scan_shift_tb.sv files.f sim.log sim.log.exit)
	@python3 scripts/scan_shift.py bench $(SCAN_FAULT_ARGS_$*) $(SCAN_LIBERTY) \
		--bench $(CHECKS_FAULTS)/scan_$*/scan_shift_tb.sv --file-list $(CHECKS_FAULTS)/scan_$*/files.f
	@$(call scan_sim,$(CHECKS_FAULTS)/scan_$*/files.f,scan_shift_tb,$(CHECKS_FAULTS)/scan_$*/sim.log) || true
	$(call expect_failure,python3 scripts/scan_shift.py judge $(SCAN_FAULT_ARGS_$*) $(SCAN_LIBERTY) \
		--log $(CHECKS_FAULTS)/scan_$*/sim.log --out $(CHECKS_FAULTS)/scan_shift_$*.txt,$(CHECKS_FAULTS)/scan_shift_$*.txt,$(SCAN_FAULT_PATTERN_$*))
	@if [ "$*" = inverted_chain ]; then \
		grep -q "chain 2: .*runs from u_chain2_second to u_chain2_first" $(CHECKS_FAULTS)/scan_shift_$*.txt \
			|| { echo "scan_shift: the swapped flops were not found"; exit 1; }; \
		! grep -q "chain 0:" $(CHECKS_FAULTS)/scan_shift_$*.txt || { echo "scan_shift: the inverter pair on chain 0 failed"; exit 1; }; \
	fi

# four-state RTL from X: no control output unknown once reset has acted
checks-reset:
	@mkdir -p $(CHECKS_BUILD)/reset
	@rm -f $(CHECKS_BUILD)/reset/sim.log $(CHECKS_BUILD)/reset/sim.log.exit
	@printf '%s\n' $(CHECKS_TOP_RTL) scripts/reset_unknown_tb.sv > $(CHECKS_BUILD)/reset/files.f
	@echo "reset run of $(TOP) in the simulator"
	@$(call reset_sim,$(CHECKS_BUILD)/reset/files.f,reset_unknown_tb,$(CHECKS_BUILD)/reset/sim.log) || true
	python3 scripts/reset_unknown.py --log $(CHECKS_BUILD)/reset/sim.log --sources $(CHECKS_BUILD)/reset/files.f --out $(CHECKS_OUT)/reset_unknown.txt

# Bad input: a top whose cfg_tready and whose partitions' pass_repl_valid have no reset.
checks-reset-fault:
	@mkdir -p $(CHECKS_FAULTS)/reset
	@printf '%s\n' $(CHECKS_CASES)/reset_unknown/srx_chan.sv $(CHECKS_CASES)/reset_unknown/srx_top.sv scripts/reset_unknown_tb.sv \
		> $(CHECKS_FAULTS)/reset/files.f
	@$(call reset_sim,$(CHECKS_FAULTS)/reset/files.f,reset_unknown_tb,$(CHECKS_FAULTS)/reset/sim.log) || true
	$(call expect_failure,python3 scripts/reset_unknown.py --log $(CHECKS_FAULTS)/reset/sim.log --sources $(CHECKS_FAULTS)/reset/files.f \
		--out $(CHECKS_FAULTS)/reset_unknown.txt,$(CHECKS_FAULTS)/reset_unknown.txt,cfg_tready unknown)
	@[ "$$(grep -c "^figure  u_chan[0-3].pass_repl_valid unknown" $(CHECKS_FAULTS)/reset_unknown.txt)" -eq 4 ] \
		&& ! grep -q "rpt_valid unknown\|rpt_last unknown" $(CHECKS_FAULTS)/reset_unknown.txt \
		|| { echo "reset_unknown: the partitions' unknown outputs were not named, or a known one was"; exit 1; }

# Crosstalk on the asynchronous reset and clock nets of a level: the router's trial repair on its
# final database, then the held-node estimate from its slow and fast parasitics.
CROSSTALK_CHAN_DIR ?= $(B)
CROSSTALK_TOP_DIR ?= $(T)
CROSSTALK_OUT = $(CHECKS_BUILD)/crosstalk
CROSSTALK_CELLS_slow = $(CELL_LIB)
CROSSTALK_CELLS_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CROSSTALK_MACRO_slow = slow_1p08V_125C
CROSSTALK_MACRO_fast = fast_1p32V_m55C

# Liberty of both corners: macros $(1), the folder of the partition's views $(2) at the top
crosstalk_liberty = $(foreach corner,slow fast,--liberty $(corner) $(CROSSTALK_CELLS_$(corner)) \
	$(foreach macro,$(1),--liberty $(corner) $(KIT)/sg13g2_sram/lib/$(macro)_$(CROSSTALK_MACRO_$(corner)).lib) \
	$(if $(2),--liberty $(corner) $(2)/srx_chan_$(corner).lib))

# trial repair of level $(1) on the database in folder $(2), its estimate written to $(3)
define crosstalk_trial
@mkdir -p $(dir $(3))
@rm -f $(3)
@echo "crosstalk: trial repair of $(1) in $(2)"
@LEVEL=$(1) BUILD_DIR=$(2) CROSSTALK_ESTIMATES=$(3) $(PNR) tools/crosstalk.tcl > $(basename $(3)).log 2>&1 \
	|| { tail -5 $(basename $(3)).log; true; }
endef

# the check of level $(1) in folder $(2): SDC $(3), Liberty arguments $(4), estimate $(5), result $(6), parasitics folder $(7)
crosstalk_check = python3 scripts/crosstalk_check.py --level $(1) --def $(2)/6_final.def \
	--spef slow $(or $(7),$(2))/6_final_slow.spef --spef fast $(or $(7),$(2))/6_final_fast.spef $(4) --sdc $(3) \
	--estimates $(5) --out $(6)

CROSSTALK_CHAN_LIBERTY = $(call crosstalk_liberty,$(CHAN_MACROS))
CROSSTALK_TOP_LIBERTY = $(call crosstalk_liberty,$(TOP_MACROS),$(CROSSTALK_TOP_DIR)/views)
CROSSTALK_TOP_SHOW = $(foreach net,adc_rst_n adc_clk core_rst_n core_clk,--show $(net))

.PHONY: checks-crosstalk checks-crosstalk-top

checks-crosstalk:
	$(call crosstalk_trial,$(CHAN),$(CROSSTALK_CHAN_DIR),$(CROSSTALK_OUT)/$(CHAN)_estimates.txt)
	$(call crosstalk_check,$(CHAN),$(CROSSTALK_CHAN_DIR),$(CHAN_SDC_FUNC),$(CROSSTALK_CHAN_LIBERTY) --show core_rst_n --show core_clk,\
		$(CROSSTALK_OUT)/$(CHAN)_estimates.txt,$(CHECKS_OUT)/crosstalk_$(CHAN).txt)

checks-crosstalk-top:
	$(call crosstalk_trial,$(TOP),$(CROSSTALK_TOP_DIR),$(CROSSTALK_OUT)/$(TOP)_estimates.txt)
	$(call crosstalk_check,$(TOP),$(CROSSTALK_TOP_DIR),constraints/$(TOP)_func.sdc,$(CROSSTALK_TOP_LIBERTY) $(CROSSTALK_TOP_SHOW),\
		$(CROSSTALK_OUT)/$(TOP)_estimates.txt,$(CHECKS_OUT)/crosstalk_$(TOP).txt)

# Bad input: the top's parasitics with one reset net coupled hard to a switching neighbour, judged
# with the trial repair of the same layout. The router criterion was seen to fail on the changed
# top of release 1.2.1, which the default build no longer makes (run r18).
CROSSTALK_FAULTS = $(CHECKS_FAULTS)/crosstalk
CROSSTALK_FAULT_VICTIM ?= net423
CROSSTALK_FAULT_NEIGHBOUR ?= net12474
CROSSTALK_FAULT_COUPLING = 0.2

CROSSTALK_COUPLED = $(call crosstalk_check,$(TOP),$(CROSSTALK_TOP_DIR),constraints/$(TOP)_func.sdc,$(CROSSTALK_TOP_LIBERTY),\
	$(CROSSTALK_FAULTS)/coupled_estimates.txt,$(CROSSTALK_FAULTS)/crosstalk_coupled.txt,$(CROSSTALK_FAULTS)/coupled)

checks-crosstalk-fault:
	$(call crosstalk_trial,$(TOP),$(CROSSTALK_TOP_DIR),$(CROSSTALK_FAULTS)/coupled_estimates.txt)
	python3 scripts/crosstalk_fault.py --victim $(CROSSTALK_FAULT_VICTIM) --neighbour '$(CROSSTALK_FAULT_NEIGHBOUR)' \
		--coupling $(CROSSTALK_FAULT_COUPLING) $(foreach corner,slow fast,--spef $(CROSSTALK_TOP_DIR)/6_final_$(corner).spef \
		$(CROSSTALK_FAULTS)/coupled/6_final_$(corner).spef)
	$(call expect_failure,$(CROSSTALK_COUPLED),$(CROSSTALK_FAULTS)/crosstalk_coupled.txt,over its bound: $(CROSSTALK_FAULT_VICTIM) .reset)
	@grep -q "names 0$$" $(CROSSTALK_FAULTS)/crosstalk_coupled.txt || { echo "crosstalk: the router named a net in the coupled case"; exit 1; }
	@rm -f $(CROSSTALK_FAULTS)/coupled/6_final_slow.spef $(CROSSTALK_FAULTS)/coupled/6_final_fast.spef


# the directed power-up run on the RTL in both simulators
checks-powerup:
	@mkdir -p $(CHECKS_BUILD) $(CHECKS_OUT)
	@$(MAKE) --no-print-directory sim-powerup SIM_OUT=$(CHECKS_BUILD)/sim > $(CHECKS_BUILD)/powerup.log 2>&1; result=$$?; \
	passed=$$(grep -c '^PASS ' $(CHECKS_BUILD)/powerup.log); failed=$$(grep -c '^FAIL ' $(CHECKS_BUILD)/powerup.log); \
	{ echo "directed power-up run on the RTL"; \
	  echo "figure  $$passed of 2 simulators pass, $$failed fail, exit $$result"; \
	  if [ $$result -eq 0 ] && [ $$passed -eq 2 ]; then echo "result  PASS"; else echo "result  FAIL"; fi; \
	  echo "read    $(CHECKS_BUILD)/powerup.log"; } > $(CHECKS_OUT)/powerup.txt; \
	cat $(CHECKS_OUT)/powerup.txt; \
	grep -q '^result  PASS' $(CHECKS_OUT)/powerup.txt

# routed wire from each signal port of the top to its first cell
CHECKS_MAX_PORT_WIRE_UM := 150
# Ports allowed a longer wire, as PORT=UM. The core clock's root buffer stands where its trunk
# starts, since no row lies beside its pin under the south raw macros.
CHECKS_PORT_WIRE_KEEP := core_clk=650


checks-port-wires:
	python3 scripts/port_wires.py --def $(CHECKS_TOP_DEF) $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) \
		--max-um $(CHECKS_MAX_PORT_WIRE_UM) $(foreach keep,$(CHECKS_PORT_WIRE_KEEP),--keep $(keep)) \
		--table $(CHECKS_OUT)/port_wires_table.txt --out $(CHECKS_OUT)/port_wires.txt

checks-port-wires-fault:
	$(call expect_failure,python3 scripts/port_wires.py --def $(CHECKS_CASES)/port_wires/long_input.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
		--max-um $(CHECKS_MAX_PORT_WIRE_UM) --out $(CHECKS_FAULTS)/port_wires.txt,$(CHECKS_FAULTS)/port_wires.txt,worst data_in .input.: 400.00 um)
	@grep -qF "over the bound: 1 of 3 (data_ 1)" $(CHECKS_FAULTS)/port_wires.txt || { echo "port_wires: a port within the bound failed"; exit 1; }

# spare cell groups of each level against the flow's list of spares
CHECKS_SPARE_DISTANCE_UM := 250
CHECKS_MAX_SPARE_PERCENT := 2
SPARE_ARGS = $(foreach lef,$(CHECKS_LEFS) $(VIEWS)/srx_chan.lef,--lef $(lef)) \
	--max-um $(CHECKS_SPARE_DISTANCE_UM) --max-percent $(CHECKS_MAX_SPARE_PERCENT)

.PHONY: checks-spares-$(CHAN) checks-spares-$(TOP) checks-port-wires checks-port-wires-fault

checks-spares:
	@status=0; for level in $(CHAN) $(TOP); do $(CHECKS_MAKE) checks-spares-$$level || status=1; done; exit $$status

checks-spares-$(CHAN):
	python3 scripts/spare_cells.py --def $(CHECKS_CHAN_DEF) --spares $(B)/spare_cells.txt $(SPARE_ARGS) \
		--out $(CHECKS_OUT)/spare_cells_$(CHAN).txt

checks-spares-$(TOP):
	python3 scripts/spare_cells.py --def $(CHECKS_TOP_DEF) --spares $(T)/spare_cells.txt $(SPARE_ARGS) \
		--out $(CHECKS_OUT)/spare_cells_$(TOP).txt

# The case has only five logic cells, so its spares are most of its cell area. Its share is
# therefore judged against 100%, and the three faults in its README must each be named.
SPARE_FAULT_CASE := $(CHECKS_CASES)/spare_cells
SPARE_FAULT_OUT := $(CHECKS_FAULTS)/spare_cells.txt

checks-spares-fault:
	$(call expect_failure,python3 scripts/spare_cells.py --def $(SPARE_FAULT_CASE)/spare_groups.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
		--spares $(SPARE_FAULT_CASE)/spare_cells.txt --max-um $(CHECKS_SPARE_DISTANCE_UM) --max-percent 100 \
		--out $(SPARE_FAULT_OUT),$(SPARE_FAULT_OUT),far: far_buffer at 400.11 um from group g01)
	@grep -q "untied: spare_g01_nand2_1_0 B on net select, driven by select_nand Y" $(SPARE_FAULT_OUT) \
		&& grep -q "driving: spare_g00_inv_1_0 Y drives net spare_fix to capture_register D" $(SPARE_FAULT_OUT) \
		&& grep -q "logic cells 5, 1 beyond" $(SPARE_FAULT_OUT) && grep -qx "figure  untied spare inputs 1" $(SPARE_FAULT_OUT) \
		&& grep -qx "figure  driving spare outputs 1" $(SPARE_FAULT_OUT) && grep -qx "figure  list mismatches 0" $(SPARE_FAULT_OUT) \
		|| { echo "spare_cells: the untied input or the driving output was not named, or another fault was found"; exit 1; }
