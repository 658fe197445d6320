# scan_en timed as an input in shift mode, flat over both levels, each corner in a session of its own
SCAN_ENABLE_SDC = scripts/scan_enable.sdc
SCAN_ENABLE_OUT = $(CHECKS_BUILD)/scan_enable
SCAN_ENABLE_INPUTS = --block-netlist $(CHECKS_CHAN_NETLIST) --top $(TOP) --block $(CHAN) $(foreach lib,$(CHECKS_LIBS),--liberty $(lib))
SCAN_ENABLE_ARGS = --top-netlist $(CHECKS_TOP_NETLIST) $(SCAN_ENABLE_INPUTS)

# The tree's bounds, flat over the top and its four partitions. The size bound is a multiple of the
# fewest cells that the library's fanout limit allows for each tree's loads.
SCAN_ENABLE_MAX_STAGES := 12
SCAN_ENABLE_MAX_SLEW_NS := 0.5
SCAN_ENABLE_MAX_TREE_RATIO := 1.10
SCAN_ENABLE_BOUNDS = --max-stages $(SCAN_ENABLE_MAX_STAGES) --max-slew $(SCAN_ENABLE_MAX_SLEW_NS) --slew-corner slow \
	--max-tree-ratio $(SCAN_ENABLE_MAX_TREE_RATIO)

.PHONY: checks-scan-enable checks-scan-enable-fault

checks-scan-enable:
	@rm -f $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt
	$(call flat_session,slow,shift,$(SCAN_ENABLE_OUT)/shift_slow.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	$(call flat_session,fast,shift,$(SCAN_ENABLE_OUT)/shift_fast.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	python3 scripts/scan_enable.py $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt $(SCAN_ENABLE_ARGS) \
		$(SCAN_ENABLE_BOUNDS) --out $(CHECKS_OUT)/scan_enable.txt

# Bad inputs: scan_en turned at 97.5% of the shift period, the test enable of one clock gate of
# the top cut from its paths, and a copy of the slow report in which the first SCE pin lies 99
# cells below scan_en with a slew of 2 ns and the tree holds 2,500 cells more. The copy is judged
# with a top netlist that has 2,500 buffers chained ahead of its first SCE pin, so that the
# netlists' trees agree with it. The plain report with that netlist must fail on the count alone.
SCAN_ENABLE_FAULTS = $(CHECKS_FAULTS)/scan_enable
SCAN_ENABLE_FAULT_CELLS := 2500
SCAN_ENABLE_FAULT_NETLIST = $(SCAN_ENABLE_FAULTS)/$(TOP)_long_tree.v
SCAN_ENABLE_FAULT_ARGS = --top-netlist $(SCAN_ENABLE_FAULT_NETLIST) $(SCAN_ENABLE_INPUTS)

checks-scan-enable-fault:
	@rm -f $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_FAULTS)/cut_slow.txt $(SCAN_ENABLE_FAULTS)/bounds_slow.txt $(SCAN_ENABLE_FAULT_NETLIST)
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/plain_slow.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	@awk '/^sce / && !pin { pin = $$2; $$3 = 99; $$4 = "2.000" } \
		/^tree_master / && !master { master = 1; $$3 += $(SCAN_ENABLE_FAULT_CELLS) } \
		/^tree_drivers / { $$2 += $(SCAN_ENABLE_FAULT_CELLS) } { print }' \
		$(SCAN_ENABLE_FAULTS)/plain_slow.txt > $(SCAN_ENABLE_FAULTS)/bounds_slow.txt
	@awk -v cells=$(SCAN_ENABLE_FAULT_CELLS) '/\.SCE\(/ && !net && match($$0, /\.SCE\([^)]*\)/) { \
			net = substr($$0, RSTART + 5, RLENGTH - 6); sub(/\.SCE\([^)]*\)/, ".SCE(scan_enable_fault_" (cells - 1) "_net)") } \
		/^endmodule/ && net && !done { done = 1; \
			for (i = 0; i < cells; i++) printf " sg13g2_buf_4 scan_enable_fault_%d (.A(%s), .X(scan_enable_fault_%d_net));\n", \
				i, i ? "scan_enable_fault_" (i - 1) "_net" : net, i } { print }' \
		$(CHECKS_TOP_NETLIST) > $(SCAN_ENABLE_FAULT_NETLIST)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/bounds_slow.txt $(SCAN_ENABLE_FAULT_ARGS) --corners slow \
		$(SCAN_ENABLE_BOUNDS) --out $(CHECKS_FAULTS)/scan_enable_bounds.txt,$(CHECKS_FAULTS)/scan_enable_bounds.txt,slow: 99 cells from scan_en to)
	@first=$$(awk '/^sce / { print $$2; exit }' $(SCAN_ENABLE_FAULTS)/plain_slow.txt); \
	grep -qF "slow: SCE slew 2.000 ns at $$first, over the bound" $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		&& grep -qF "slow: 99 cells from scan_en to $$first," $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		&& grep -qE "slow: [0-9]+ tree cells, over the bound of [0-9.]+, $(SCAN_ENABLE_MAX_TREE_RATIO) times the floor of [0-9]+ at a fanout of [0-9]+" \
			$(CHECKS_FAULTS)/scan_enable_bounds.txt \
		&& ! grep -q "tree cells on the timed paths where" $(CHECKS_FAULTS)/scan_enable_bounds.txt \
		|| { echo "scan_enable: the mutated pin or tree was not found over its bound"; exit 1; }
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/plain_slow.txt $(SCAN_ENABLE_FAULT_ARGS) --corners slow \
		$(SCAN_ENABLE_BOUNDS) --out $(CHECKS_FAULTS)/scan_enable_count.txt,$(CHECKS_FAULTS)/scan_enable_count.txt,slow: [0-9]+ tree cells on the timed paths where the netlists' trees hold [0-9]+)
	@! grep -q "tree cells, over the bound" $(CHECKS_FAULTS)/scan_enable_count.txt \
		|| { echo "scan_enable: the plain report failed on the size bound"; exit 1; }
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/late_slow.txt,$(CHECKS_CASES)/scan_enable_late.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_late.txt,$(CHECKS_FAULTS)/scan_enable_late.txt,slow: setup WNS -)
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/cut_slow.txt,$(CHECKS_CASES)/scan_enable_cut.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/cut_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_cut.txt,$(CHECKS_FAULTS)/scan_enable_cut.txt,slow: 1 of the SCE pins untimed from scan_en)
