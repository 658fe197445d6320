# Release 1.2: the spectrum inversion ECO on the routed top of release 1.1. The frozen flow builds
# $(T) as before; the ECO starts from its final database, in a folder of its own.
E := build/$(TOP)_eco
R := build/$(TOP)_reset_eco
ECO_TREE ?= build/eco_tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

.PHONY: eco-tree eco-synth eco-route eco-gds eco-record eco-signoff checks-eco

# The patched tree is made again whenever a patch changes.
$(ECO_TREE)/.applied: $(call top_sums,$(ECO_PATCHES))
	$(MAKE) --no-print-directory eco-apply
	@touch $@

eco-tree: $(ECO_TREE)/.applied

$(ECO_RTL): $(ECO_TREE)/.applied

# the patched RTL synthesized as the frozen top was, the reference of equivalence
$(E)/1_synth.v: $(ECO_TREE)/.applied $(call top_sums,$(ECO_RTL) tools/synth_top.tcl $(TOP_SDC) $(VIEWS)/srx_chan_slow.lib)
	@mkdir -p $(E)/logs
	@echo "$(TOP) ECO: synthesis of the patched RTL"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_MACROS="$(TOP_MACROS)" \
	SYNTH_BLOCK_LIBS=$(VIEWS)/srx_chan_slow.lib SYNTH_BLACKBOX=$(CHAN) SYNTH_RESETS="core_rst_n adc_rst_n" \
	SYNTH_OUT=$(E) THREADS=$(THREADS) $(TOP_SYNTH) > $(E)/logs/synthesis.log 2>&1 || { tail -25 $(E)/logs/synthesis.log; exit 1; }; \
	echo "$(TOP) ECO: synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(E)/logs/times.txt

eco-synth: $(E)/1_synth.v

# One stage script on the ECO's folder, which holds a copy of the start database, the partition's
# views and the rules of the frozen top.
define eco_stage
@mkdir -p $(E)/logs
@echo "$(TOP) ECO: $(1)"
@start=$$(date +%s); \
LEVEL=$(TOP) BUILD_DIR=$(E) START_DIR=$(T) $(PNR) flow/$(1).tcl > $(E)/logs/$(1).log 2>&1 || { tail -25 $(E)/logs/$(1).log; exit 1; }; \
echo "$(TOP) ECO: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(E)/logs/times.txt
endef

$(E)/0_start.odb: $(call top_sums,$(T)/6_final.odb $(T)/rules.tcl $(T)/reserved.tcl $(T)/rules.json $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srx_chan_$(corner).lib) $(VIEWS)/srx_chan.lef)
	@mkdir -p $(E)
	rm -rf $(E)/views
	cp -r $(VIEWS) $(E)/views
	cp $(T)/rules.tcl $(T)/reserved.tcl $(T)/rules.json $(E)/
	cp $(T)/6_final.odb $@

$(E)/5_4_eco.odb $(E)/scan_insertions.txt &: $(call top_sums,$(E)/0_start.odb flow/srx_top_spectrum_eco.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call eco_stage,srx_top_spectrum_eco)

$(E)/scan_chains.txt: $(call top_sums,$(E)/scan_insertions.txt $(T)/scan_chains.txt $(T)/3_2_scan_stitch.v flow/eco_scan_chains.py)
	python3 flow/eco_scan_chains.py --chains $(T)/scan_chains.txt --stitched $(T)/3_2_scan_stitch.v \
		--insertions $(E)/scan_insertions.txt --out $@

$(E)/5_5_fill.odb: $(call top_sums,$(E)/5_4_eco.odb flow/fill.tcl $(TOP_COMMON))
	$(call eco_stage,fill)

$(E)/6_final.odb $(E)/6_final.def $(E)/6_final.v $(E)/6_final_slow.spef $(E)/6_final_typ.spef $(E)/6_final_fast.spef &: \
		$(call top_sums,$(E)/5_5_fill.odb flow/srx_top_final.tcl flow/layout_rules.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call eco_stage,srx_top_final)

eco-route: $(E)/6_final.def $(E)/scan_chains.txt

$(E)/6_final.gds: $(call top_sums,$(E)/6_final.def flow/gds.py $(CHAN_GDS_FINAL))
	python3 flow/gds.py --def $(E)/6_final.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach macro,$(TOP_MACROS),--lef $(call macro_lef,$(macro))) \
		--lef $(VIEWS)/srx_chan.lef --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(foreach gds,$(TOP_GDS_INPUTS) $(CHAN_GDS_FINAL),--gds $(gds)) --top $(TOP) --out $@

eco-gds: $(E)/6_final.gds $(E)/scan_chains.txt $(E)/1_synth.v $(R)/6_final.gds

# Release 1.3: an input buffer for adc_rst_n at its pin and the reset's wire routed again under
# a wider spacing, an ECO on the changed top of release 1.2.1 in the folder R. The scan chains
# and the reference netlist stay the spectrum ECO's.

define reset_eco_stage
@mkdir -p $(R)/logs
@echo "$(TOP) reset ECO: $(1)"
@start=$$(date +%s); \
LEVEL=$(TOP) BUILD_DIR=$(R) START_DIR=$(E) $(PNR) flow/$(1).tcl > $(R)/logs/$(1).log 2>&1 || { tail -25 $(R)/logs/$(1).log; exit 1; }; \
echo "$(TOP) reset ECO: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(R)/logs/times.txt
endef

$(R)/0_start.odb: $(call top_sums,$(E)/6_final.odb $(E)/6_final_slow.spef $(E)/6_final_fast.spef $(E)/rules.tcl $(E)/rules.json)
	@mkdir -p $(R)
	rm -rf $(R)/views
	cp -r $(E)/views $(R)/views
	cp $(E)/rules.tcl $(E)/reserved.tcl $(E)/rules.json $(R)/
	cp $(E)/6_final.odb $@

$(R)/5_4_eco.odb: $(call top_sums,$(R)/0_start.odb flow/srx_top_reset_eco.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call reset_eco_stage,srx_top_reset_eco)

$(R)/5_5_fill.odb: $(call top_sums,$(R)/5_4_eco.odb flow/fill.tcl $(TOP_COMMON))
	$(call reset_eco_stage,fill)

$(R)/6_final.odb $(R)/6_final.def $(R)/6_final.v $(R)/6_final_slow.spef $(R)/6_final_typ.spef $(R)/6_final_fast.spef &: \
		$(call top_sums,$(R)/5_5_fill.odb flow/srx_top_final.tcl flow/layout_rules.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call reset_eco_stage,srx_top_final)

$(R)/6_final.gds: $(call top_sums,$(R)/6_final.def flow/gds.py $(CHAN_GDS_FINAL))
	python3 flow/gds.py --def $(R)/6_final.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach macro,$(TOP_MACROS),--lef $(call macro_lef,$(macro))) \
		--lef $(VIEWS)/srx_chan.lef --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(foreach gds,$(TOP_GDS_INPUTS) $(CHAN_GDS_FINAL),--gds $(gds)) --top $(TOP) --out $@

# cells and nets that the reset ECO changed against release 1.2.1, and both ECOs against release 1.1
$(R)/eco_record.txt: $(call top_sums,$(E)/6_final.def $(R)/6_final.def flow/eco_record.py)
	python3 flow/eco_record.py --start $(E)/6_final.def --final $(R)/6_final.def --out $@

$(R)/eco_record_release_1_1.txt: $(call top_sums,$(T)/6_final.def $(R)/6_final.def flow/eco_record.py)
	python3 flow/eco_record.py --start $(T)/6_final.def --final $(R)/6_final.def --out $@

reset-eco-route: $(R)/6_final.def

$(R)/eco_paths.txt: $(call top_sums,$(R)/eco_record.txt $(R)/6_final.odb $(R)/6_final_slow.spef $(R)/6_final_fast.spef flow/eco_paths.tcl $(TOP_COMMON) $(TOP_SDC))
	@echo "$(TOP) reset ECO: worst paths through the added cells"
	@LEVEL=$(TOP) BUILD_DIR=$(R) ECO_RECORD=$(R)/eco_record.txt ECO_PATHS=$@ $(PNR) flow/eco_paths.tcl > $(R)/logs/eco_paths.log 2>&1 \
		|| { tail -25 $(R)/logs/eco_paths.log; exit 1; }

reset-eco-record: $(R)/eco_record.txt $(R)/eco_record_release_1_1.txt $(R)/eco_paths.txt

.PHONY: reset-eco-route reset-eco-record

# cells added, removed, resized and moved, and the nets routed again, against the start layout
$(E)/eco_record.txt: $(call top_sums,$(T)/6_final.def $(E)/6_final.def flow/eco_record.py)
	python3 flow/eco_record.py --start $(T)/6_final.def --final $(E)/6_final.def --out $@

# the worst setup and hold paths through the added cells, in the final stage's timing
$(E)/eco_paths.txt: $(call top_sums,$(E)/eco_record.txt $(E)/6_final.odb $(E)/6_final_slow.spef $(E)/6_final_fast.spef flow/eco_paths.tcl $(TOP_COMMON) $(TOP_SDC))
	@echo "$(TOP) ECO: worst paths through the added cells"
	@LEVEL=$(TOP) BUILD_DIR=$(E) ECO_RECORD=$(E)/eco_record.txt ECO_PATHS=$@ $(PNR) flow/eco_paths.tcl > $(E)/logs/eco_paths.log 2>&1 \
		|| { tail -25 $(E)/logs/eco_paths.log; exit 1; }

eco-record: $(E)/eco_record.txt $(E)/eco_paths.txt

# the whole sign-off run of the changed top
eco-signoff: $(R)/6_final.gds $(E)/1_synth.v
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_eco $(SIGNOFF_ARGS)

# The project's own checks on the changed top, beside the unchanged partition, the clock gate
# enable check on the patched RTL with every run and on the RTL of release 1.1, the crosstalk
# check on the changed top, and the power-up run on the patched RTL.
checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_INPUTS= TOP_RTL="$(ECO_RTL)" GATE_ENABLES_RTL=$(ECO_TREE)/rtl \
		GATE_ENABLES_CASES=$(ECO_TREE)/tests/cases GATE_ENABLES_RUNS="$(SIM_TESTS) spectrum" \
		CHECKS_TOP_NETLIST=$(R)/6_final.v CHECKS_TOP_DEF=$(R)/6_final.def CHECKS_TOP_GDS=$(R)/6_final.gds \
		CHECKS_SPEF_DIR_TOP=$(R) CHECKS_TOP_CHAINS=$(E)/scan_chains.txt CHECKS_OUT=runs/checks_eco CHECKS_BUILD=build/checks_eco \
		|| status=1; \
	$(MAKE) --no-print-directory checks-gate-enables GATE_ENABLES_NAME=gate_enables_release_1_1 \
		CHECKS_OUT=runs/checks_eco CHECKS_BUILD=build/checks_eco || status=1; \
	$(MAKE) --no-print-directory checks-crosstalk-top CROSSTALK_TOP_DIR=$(R) \
		CHECKS_OUT=runs/checks_eco CHECKS_BUILD=build/checks_eco || status=1; \
	mkdir -p build/checks_eco; \
	$(MAKE) --no-print-directory sim-powerup-eco > build/checks_eco/powerup.log 2>&1; result=$$?; \
	passed=$$(grep -c '^PASS ' build/checks_eco/powerup.log); failed=$$(grep -c '^FAIL ' build/checks_eco/powerup.log); \
	{ echo "directed power-up run on the patched RTL"; \
	  echo "figure  $$passed of 2 simulators pass, $$failed fail, exit $$result"; \
	  if [ $$result -eq 0 ] && [ $$passed -eq 2 ]; then echo "result  PASS"; else echo "result  FAIL"; fi; \
	  echo "read    build/checks_eco/powerup.log"; } > runs/checks_eco/powerup.txt; \
	cat runs/checks_eco/powerup.txt; \
	grep -q '^result  PASS' runs/checks_eco/powerup.txt || status=1; \
	exit $$status

# the directed power-up run on the patched RTL in both simulators
sim-powerup-eco: $(ECO_TREE)/.applied
	$(MAKE) --no-print-directory sim-powerup SIM_RTL="$(ECO_RTL)" SIM_CASES=$(ECO_TREE)/tests/cases SIM_OUT=build/sim_eco

# every bench run on the patched RTL in both simulators, the new spectrum run included
sim-eco: $(ECO_TREE)/.applied
	$(MAKE) --no-print-directory sim SIM_RTL="$(ECO_RTL)" SIM_CASES=$(ECO_TREE)/tests/cases SIM_TESTS="$(SIM_TESTS) spectrum" \
		SIM_OUT=build/sim_eco

# the patched model's self-test, the patched cases against the patched generator, and the ECO
# configuration's bench
test-eco: $(ECO_TREE)/.applied
	cd $(ECO_TREE) && python3 model/test_srx_model.py
	@rm -rf build/cases_check_eco && mkdir -p build/cases_check_eco/runs
	cd $(ECO_TREE) && python3 tests/cases/generate.py --out $(CURDIR)/build/cases_check_eco/runs > $(CURDIR)/build/cases_check_eco/log.txt
	@diff -r -q -x generate.py -x README.rst -x __pycache__ -x checks $(ECO_TREE)/tests/cases build/cases_check_eco/runs
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_ci/$(TOP)_eco

.PHONY: sim-eco sim-powerup-eco test-eco

# the changed top without its power grid, with the capture logic and both ECOs' cells marked, the
# hub band, and the west channel's pin end with the reset's buffer and wires and adc_clk
eco-picture: $(R)/6_final.def $(E)/eco_record.txt $(R)/eco_record.txt
	@mkdir -p $(R)/logs
	LEVEL=$(TOP) BUILD_DIR=$(R) STAGE=6_final ECO_RECORD=$(E)/eco_record.txt ECO_RECORD_RESET=$(R)/eco_record.txt \
		PICTURE=$(PICTURE_DIR)/layout_eco.png PICTURE_CENTER=$(PICTURE_DIR)/layout_eco_center.png \
		PICTURE_WEST=$(PICTURE_DIR)/layout_eco_west.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_settings -threads $(THREADS) -exit flow/picture_eco.tcl > $(R)/logs/picture_eco.log 2>&1 \
		|| { tail -5 $(R)/logs/picture_eco.log; exit 1; }

.PHONY: eco-picture

# Crosstalk study: the router's estimate from one trial repair on each final database, and the
# coupling shares and the reset routes from the DEF and the slow parasitics. The changed top is
# release 1.3's, or release 1.2.1's with CROSSTALK_TOP_BUILD=$(E).
CROSSTALK ?= build/crosstalk
CROSSTALK_TOP_BUILD ?= $(R)
CX := $(CROSSTALK_TOP_BUILD)
CROSSTALK_TOP_LIBS = $(CELL_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_lib,$(macro))) $(CX)/views/srx_chan_slow.lib

$(CROSSTALK)/srx_chan_estimates.txt: $(B)/6_final.odb $(B)/6_final_slow.spef $(B)/6_final_fast.spef tools/crosstalk.tcl $(FLOW_COMMON) $(CHAN_SDC_FUNC)
	@mkdir -p $(CROSSTALK)
	LEVEL=$(CHAN) BUILD_DIR=$(B) CROSSTALK_ESTIMATES=$@ $(PNR) tools/crosstalk.tcl > $(CROSSTALK)/srx_chan.log 2>&1 \
		|| { tail -25 $(CROSSTALK)/srx_chan.log; exit 1; }

$(CROSSTALK)/srx_top_eco_estimates.txt: $(CX)/6_final.odb $(CX)/6_final_slow.spef $(CX)/6_final_fast.spef tools/crosstalk.tcl \
		flow/setup.tcl flow/$(TOP).tcl flow/$(TOP)_corners.tcl $(CX)/rules.tcl constraints/$(TOP)_func.sdc
	@mkdir -p $(CROSSTALK)
	LEVEL=$(TOP) BUILD_DIR=$(CX) CROSSTALK_ESTIMATES=$@ $(PNR) tools/crosstalk.tcl > $(CROSSTALK)/srx_top_eco.log 2>&1 \
		|| { tail -25 $(CROSSTALK)/srx_top_eco.log; exit 1; }

$(CROSSTALK)/srx_chan.txt: $(CROSSTALK)/srx_chan_estimates.txt $(B)/6_final.def scripts/crosstalk.py
	python3 scripts/crosstalk.py --level $(CHAN) --def $(B)/6_final.def --spef $(B)/6_final_slow.spef --lef $(TECH_LEF) \
		$(foreach lib,$(CHAN_LIBS),--liberty $(lib)) --sdc $(CHAN_SDC_FUNC) --estimates $< --route core_rst_n --out $@

$(CROSSTALK)/srx_top_eco.txt: $(CROSSTALK)/srx_top_eco_estimates.txt $(CX)/6_final.def scripts/crosstalk.py
	python3 scripts/crosstalk.py --level $(TOP)_eco --def $(CX)/6_final.def --spef $(CX)/6_final_slow.spef --lef $(TECH_LEF) \
		$(foreach lib,$(CROSSTALK_TOP_LIBS),--liberty $(lib)) --sdc constraints/$(TOP)_func.sdc --estimates $< \
		--route adc_rst_n --route core_rst_n --out $@

crosstalk: $(CROSSTALK)/srx_chan.txt $(CROSSTALK)/srx_top_eco.txt

.PHONY: crosstalk
