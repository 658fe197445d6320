# VDD of the top's pin-end regions, with every host and ADC input toggling each core cycle
PIN_END_REGIONS := pin_end_west pin_end_east
# the top's 1.25% of 1.20 V
PIN_END_MAX_MV := 15
PIN_END_ARGS = --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach region,$(PIN_END_REGIONS),--region $(region)) \
	--volts 1.20 --core-mhz 137 --clock adc_clk=20.46 --max-mv $(PIN_END_MAX_MV)
PIN_END_DROP = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/pin_end_drop.py

.PHONY: checks-pin-end-drop checks-pin-end-drop-fault

checks-pin-end-drop:
	$(PIN_END_DROP) --def $(CHECKS_TOP_DEF) --spef $(call checks_spef,CHECKS_SPEF_DIR_TOP,typ) $(PIN_END_ARGS) \
		--out $(CHECKS_OUT)/pin_end_drop.txt

# Bad inputs, made from this build's top: the layout without the TopVia1 cuts of the stitches in
# the regions, which leaves the TopMetal1 strap unused, a copy whose east region is moved into the
# die's south-east corner under the partition, where no top cell stands, a copy whose first cell on
# meas_tready stands 50 um south of the east region, and a missing parasitics file.
PIN_END_FAULTS = $(CHECKS_FAULTS)/pin_end_drop

define pin_end_mutate
@mkdir -p $(PIN_END_FAULTS)
@awk '$$1 == "REGIONS" { regions = 1 } $$1 == "END" && $$2 == "REGIONS" { regions = 0 } \
	regions && $$2 ~ /^pin_end_/ { count++; x1[count] = $$4; y1[count] = $$5; x2[count] = $$8; y2[count] = $$9 } \
	$$1 == "-" { supply = $$2 == "VDD" } \
	$(1) { print }' $(CHECKS_TOP_DEF) > $(2)
endef

checks-pin-end-drop-fault:
	$(call pin_end_mutate,supply && $$1 == "NEW" && $$2 == "Metal5" && $$11 ~ /^via5_6_/ { \
		for (i = 1; i <= count; i++) if ($$8 >= x1[i] && $$8 <= x2[i] && $$9 >= y1[i] && $$9 <= y2[i]) { removed++; next } } \
		END { print removed + 0 > "$(PIN_END_FAULTS)/removed.txt" },$(PIN_END_FAULTS)/unstitched.def)
	@[ "$$(cat $(PIN_END_FAULTS)/removed.txt)" -gt 0 ] || { echo "pin_end_drop: no stitch found to remove"; exit 1; }
	$(call expect_failure,$(PIN_END_DROP) --def $(PIN_END_FAULTS)/unstitched.def --spef $(call checks_spef,CHECKS_SPEF_DIR_TOP,typ) \
		$(PIN_END_ARGS) --out $(CHECKS_FAULTS)/pin_end_drop.txt,$(CHECKS_FAULTS)/pin_end_drop.txt,east: drop ([2-9][0-9]|[1-9][0-9][0-9]+)\.[0-9]+ mV)
	$(call pin_end_mutate,$$2 == "pin_end_east" && regions { $$5 = 100; $$9 = 23200 },$(PIN_END_FAULTS)/moved.def)
	@$(PIN_END_DROP) --def $(PIN_END_FAULTS)/moved.def --spef $(call checks_spef,CHECKS_SPEF_DIR_TOP,typ) $(PIN_END_ARGS) \
		--out $(PIN_END_FAULTS)/moved.txt > /dev/null; status=$$?; \
	[ $$status -eq 2 ] && grep -q "^result  FAIL, could not run: region pin_end_east holds no cell" $(PIN_END_FAULTS)/moved.txt \
		&& echo "pin_end_drop: fails on a region without cells" || { echo "pin_end_drop: did not fail on a region without cells (exit $$status)"; exit 1; }
	@awk 'NR == FNR { if ($$1 == "-" && $$2 == "meas_tready" && $$4 == "PIN") moved = $$8; next } \
		$$1 == "-" && $$2 == moved { for (i = 1; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 3) -= 50000 } { print }' \
		$(CHECKS_TOP_DEF) $(CHECKS_TOP_DEF) > $(PIN_END_FAULTS)/outside.def
	$(call expect_failure,$(PIN_END_DROP) --def $(PIN_END_FAULTS)/outside.def --spef $(call checks_spef,CHECKS_SPEF_DIR_TOP,typ) \
		$(PIN_END_ARGS) --out $(CHECKS_FAULTS)/pin_end_drop_outside.txt,$(CHECKS_FAULTS)/pin_end_drop_outside.txt,east: 38 input ports reach)
	@grep -q "39 input ports on the edge, not reached: meas_tready$$" $(CHECKS_FAULTS)/pin_end_drop_outside.txt \
		&& grep -q "west: 19 input ports reach the region's cells, 19 input ports on the edge$$" $(CHECKS_FAULTS)/pin_end_drop_outside.txt \
		|| { echo "pin_end_drop: meas_tready was not named, or the west region lost a port"; exit 1; }
	@$(PIN_END_DROP) --def $(CHECKS_TOP_DEF) --spef $(PIN_END_FAULTS)/absent.spef $(PIN_END_ARGS) \
		--out $(PIN_END_FAULTS)/absent.txt > /dev/null; status=$$?; \
	[ $$status -eq 2 ] && grep -q "^result  FAIL, could not run: missing input" $(PIN_END_FAULTS)/absent.txt \
		&& echo "pin_end_drop: fails on missing parasitics" || { echo "pin_end_drop: did not fail on missing parasitics (exit $$status)"; exit 1; }
	@rm -f $(PIN_END_FAULTS)/unstitched.def $(PIN_END_FAULTS)/moved.def $(PIN_END_FAULTS)/outside.def
