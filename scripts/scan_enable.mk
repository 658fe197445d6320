# scan_en timed as an input in shift mode, flat over both levels, each corner in a session of its own
SCAN_ENABLE_SDC = scripts/scan_enable.sdc
SCAN_ENABLE_OUT = $(CHECKS_BUILD)/scan_enable
SCAN_ENABLE_ARGS = --top-netlist $(CHECKS_TOP_NETLIST) --block-netlist $(CHECKS_CHAN_NETLIST) --top $(TOP) --block $(CHAN)

.PHONY: checks-scan-enable checks-scan-enable-fault

checks-scan-enable:
	@rm -f $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt
	$(call flat_session,slow,shift,$(SCAN_ENABLE_OUT)/shift_slow.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	$(call flat_session,fast,shift,$(SCAN_ENABLE_OUT)/shift_fast.txt,$(SCAN_ENABLE_SDC),scripts/scan_enable.tcl)
	python3 scripts/scan_enable.py $(SCAN_ENABLE_OUT)/shift_slow.txt $(SCAN_ENABLE_OUT)/shift_fast.txt $(SCAN_ENABLE_ARGS) \
		--out $(CHECKS_OUT)/scan_enable.txt

# Two bad inputs: scan_en turned at 97.5% of the shift period, and the test enable of one clock
# gate of the top cut from its paths.
SCAN_ENABLE_FAULTS = $(CHECKS_FAULTS)/scan_enable

checks-scan-enable-fault:
	@rm -f $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_FAULTS)/cut_slow.txt
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/late_slow.txt,$(CHECKS_CASES)/scan_enable_late.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/late_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_late.txt,$(CHECKS_FAULTS)/scan_enable_late.txt,slow: setup WNS -)
	$(call flat_session,slow,shift,$(SCAN_ENABLE_FAULTS)/cut_slow.txt,$(CHECKS_CASES)/scan_enable_cut.sdc,scripts/scan_enable.tcl)
	$(call expect_failure,python3 scripts/scan_enable.py $(SCAN_ENABLE_FAULTS)/cut_slow.txt $(SCAN_ENABLE_ARGS) --corners slow \
		--out $(CHECKS_FAULTS)/scan_enable_cut.txt,$(CHECKS_FAULTS)/scan_enable_cut.txt,slow: 1 of the SCE pins untimed from scan_en)
