# scan_en timed as an input in shift mode, flat over both levels, each corner in a session of its own
SCAN_ENABLE_SDC = scripts/scan_enable.sdc
SCAN_ENABLE_OUT = $(CHECKS_BUILD)/scan_enable
SCAN_ENABLE_ARGS = --top-netlist $(CHECKS_TOP_NETLIST) --block-netlist $(CHECKS_CHAN_NETLIST) --top $(TOP) --block $(CHAN)

# the tree's bounds, flat over the top and its four partitions
SCAN_ENABLE_MAX_STAGES := 12
SCAN_ENABLE_MAX_SLEW_NS := 0.5
SCAN_ENABLE_MAX_TREE_CELLS := 2500
SCAN_ENABLE_BOUNDS = --max-stages $(SCAN_ENABLE_MAX_STAGES) --max-slew $(SCAN_ENABLE_MAX_SLEW_NS) --slew-corner slow \
	--max-tree-cells $(SCAN_ENABLE_MAX_TREE_CELLS)

.PHONY: checks-scan-enable checks-scan-enable-fault

checks-scan-enable:
	@rm -f $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt
	$(call flat_session,slow,shift,$(SCAN_ENABLE_OUT)/shift_slow.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	$(call flat_session,fast,shift,$(SCAN_ENABLE_OUT)/shift_fast.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	python3 scripts/scan_enable.py $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt $(SCAN_ENABLE_ARGS) \
		$(SCAN_ENABLE_BOUNDS) --out $(CHECKS_OUT)/scan_enable.txt

# Three bad inputs: scan_en turned at 97.5% of the shift period, the test enable of one clock
# gate of the top cut from its paths, and a copy of the slow report in which the first SCE pin
# lies 99 cells below scan_en with a slew of 2 ns and the tree holds 2,500 cells more.
SCAN_ENABLE_FAULTS = $(CHECKS_FAULTS)/scan_enable

checks-scan-enable-fault:
	@rm -f $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_FAULTS)/cut_slow.txt $(SCAN_ENABLE_FAULTS)/bounds_slow.txt
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/plain_slow.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	@awk '/^sce / && !pin { pin = $$2; $$3 = 99; $$4 = "2.000" } \
		/^tree_master / && !master { master = 1; $$3 += $(SCAN_ENABLE_MAX_TREE_CELLS) } \
		/^tree_drivers / { $$2 += $(SCAN_ENABLE_MAX_TREE_CELLS) } { print }' \
		$(SCAN_ENABLE_FAULTS)/plain_slow.txt > $(SCAN_ENABLE_FAULTS)/bounds_slow.txt
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/bounds_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		$(SCAN_ENABLE_BOUNDS) --out $(CHECKS_FAULTS)/scan_enable_bounds.txt,$(CHECKS_FAULTS)/scan_enable_bounds.txt,slow: 99 cells from scan_en to)
	@first=$$(awk '/^sce / { print $$2; exit }' $(SCAN_ENABLE_FAULTS)/plain_slow.txt); \
	grep -qF "slow: SCE slew 2.000 ns at $$first, over the bound" $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		&& grep -qF "slow: 99 cells from scan_en to $$first," $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		&& grep -qE "slow: [0-9]+ tree cells, over the bound" $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		|| { echo "scan_enable: the mutated pin or tree was not found over its bound"; exit 1; }
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/late_slow.txt,$(CHECKS_CASES)/scan_enable_late.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_late.txt,$(CHECKS_FAULTS)/scan_enable_late.txt,slow: setup WNS -)
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/cut_slow.txt,$(CHECKS_CASES)/scan_enable_cut.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/cut_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_cut.txt,$(CHECKS_FAULTS)/scan_enable_cut.txt,slow: 1 of the SCE pins untimed from scan_en)
