# The period status record's CAPTURE_CTRL bit, a scripted change on the routed top. The base flow
# builds $(T) from release 2.1's RTL, whose records the locked cases hold, and the change starts
# from its final database in a folder of its own.
E := build/$(TOP)_eco
ECO_TREE ?= build/eco_tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

.PHONY: eco-apply eco-tree

# The patched tree: the checkout's files (all but build/ outside git) copied into the build folder, with every patch of eco/
# applied in name order. The copy can lie inside the checkout, where git would apply a patch to
# the checkout itself, so the patches go in by patch, which must apply every hunk exactly.
eco-apply:
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	if git rev-parse --is-inside-work-tree > /dev/null 2>&1; then git ls-files -z | tar --null -T - -c; \
	else tar -c --exclude=./build --exclude=./.git .; fi | tar -x -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
		echo "eco: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$patch || exit 1; \
	done

$(ECO_TREE)/.applied: $(call top_sums,$(ECO_PATCHES))
	$(MAKE) --no-print-directory eco-apply
	@touch $@

eco-tree: $(ECO_TREE)/.applied

ECO_RTL := $(addprefix $(ECO_TREE)/,$(TOP_RTL))

$(ECO_RTL): $(ECO_TREE)/.applied

# The patched RTL synthesized as the frozen top was, the reference of equivalence. It is never
# placed: the layout is the base top's with the change made in its wiring.
$(E)/1_synth.v: $(ECO_TREE)/.applied $(call top_sums,tools/synth_top.tcl $(TOP_SDC) $(VIEWS)/srx_chan_slow.lib)
	@mkdir -p $(E)/logs
	@echo "$(TOP) change: synthesis of the patched RTL"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_MACROS="$(TOP_MACROS)" \
	SYNTH_BLOCK_LIBS=$(VIEWS)/srx_chan_slow.lib SYNTH_BLACKBOX=$(CHAN) SYNTH_RESETS="core_rst_n adc_rst_n" \
	SYNTH_OUT=$(E) THREADS=$(THREADS) $(TOP_SYNTH) > $(E)/logs/synthesis.log 2>&1 || { tail -25 $(E)/logs/synthesis.log; exit 1; }; \
	echo "$(TOP) change: synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(E)/logs/times.txt

# One stage script on the change's folder, which holds a copy of the start database, the
# partition's views and the rules of the frozen top.
define eco_stage
@mkdir -p $(E)/logs
@echo "$(TOP) change: $(1)"
@start=$$(date +%s); \
LEVEL=$(TOP) BUILD_DIR=$(E) START_DEF=$(T)/6_final.def $(PNR) flow/$(1).tcl > $(E)/logs/$(1).log 2>&1 || { tail -25 $(E)/logs/$(1).log; exit 1; }; \
echo "$(TOP) change: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(E)/logs/times.txt
endef

# The change uses no spare and keeps the scan chains, so the start's lists stand for the changed top.
$(E)/0_start.odb: $(call top_sums,$(T)/6_final.odb $(T)/rules.tcl $(T)/reserved.tcl $(T)/rules.json $(T)/spare_cells.txt $(T)/scan_chains.txt \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srx_chan_$(corner).lib) $(VIEWS)/srx_chan.lef)
	@mkdir -p $(E)
	rm -rf $(E)/views
	cp -r $(VIEWS) $(E)/views
	cp $(T)/rules.tcl $(T)/reserved.tcl $(T)/rules.json $(T)/spare_cells.txt $(T)/scan_chains.txt $(E)/
	cp $(T)/6_final.odb $@

$(E)/5_5_fill.odb: $(call top_sums,$(E)/0_start.odb $(T)/6_final.def flow/srx_top_status_eco.tcl flow/eco_keepout.py $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call eco_stage,srx_top_status_eco)

$(E)/6_final.odb $(E)/6_final.def $(E)/6_final.v $(E)/6_final_slow.spef $(E)/6_final_typ.spef $(E)/6_final_fast.spef &: \
		$(call top_sums,$(E)/5_5_fill.odb flow/srx_top_final.tcl flow/layout_rules.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call eco_stage,srx_top_final)

$(E)/6_final.gds: $(call top_sums,$(E)/6_final.def flow/gds.py $(CHAN_GDS_FINAL))
	python3 flow/gds.py --def $(E)/6_final.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach macro,$(TOP_MACROS),--lef $(call macro_lef,$(macro))) \
		--lef $(VIEWS)/srx_chan.lef --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(foreach gds,$(TOP_GDS_INPUTS) $(CHAN_GDS_FINAL),--gds $(gds)) --top $(TOP) --out $@

.PHONY: eco-synth eco-route eco-gds eco-record eco-signoff

eco-synth: $(E)/1_synth.v
eco-route: $(E)/6_final.def
eco-gds: $(E)/6_final.gds $(E)/1_synth.v

# cells and nets that the change touched against the base top, and the slack of its paths
$(E)/eco_record.txt: $(call top_sums,$(T)/6_final.def $(E)/6_final.def flow/eco_record.py)
	python3 flow/eco_record.py --start $(T)/6_final.def --final $(E)/6_final.def --out $@

$(E)/eco_paths.txt: $(call top_sums,$(E)/6_final.odb $(E)/6_final_slow.spef $(E)/6_final_fast.spef flow/eco_paths.tcl $(TOP_COMMON) $(TOP_SDC))
	@echo "$(TOP) change: slack of the changed paths"
	@LEVEL=$(TOP) BUILD_DIR=$(E) ECO_PATHS=$@ $(PNR) flow/eco_paths.tcl > $(E)/logs/eco_paths.log 2>&1 \
		|| { tail -25 $(E)/logs/eco_paths.log; exit 1; }

eco-record: $(E)/eco_record.txt $(E)/eco_paths.txt

# the whole sign-off run of the changed top
eco-signoff: $(E)/6_final.gds $(E)/1_synth.v
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_eco $(SIGNOFF_ARGS)

# The project's own checks on the changed top beside the partition: the RTL runs take
# the patched tree, its cases and the change's directed run.
ECO_CASES := $(ECO_TREE)/tests/cases
ECO_SIM_TESTS := $(SIM_TESTS) capture_status

.PHONY: checks-eco sim-eco test-eco check-chan-gds

checks-eco: $(ECO_TREE)/.applied
	$(MAKE) --no-print-directory checks CHECKS_INPUTS= CHECKS_TOP_RTL="$(ECO_RTL)" CHECKS_TOP_SYNTH=$(E)/1_synth.v \
		SIM_RTL="$(ECO_RTL)" SIM_CASES=$(ECO_CASES) GATE_ENABLES_RTL=$(ECO_TREE)/rtl GATE_ENABLES_CASES=$(ECO_CASES) \
		GATE_ENABLES_RUNS="$(ECO_SIM_TESTS)" CHECKS_TOP_NETLIST=$(E)/6_final.v CHECKS_TOP_DEF=$(E)/6_final.def \
		CHECKS_TOP_GDS=$(E)/6_final.gds CHECKS_SPEF_DIR_TOP=$(E) CROSSTALK_TOP_DIR=$(E)

# every bench run on the patched RTL in both simulators, the change's directed run included
sim-eco: $(ECO_TREE)/.applied
	$(MAKE) --no-print-directory sim SIM_RTL="$(ECO_RTL)" SIM_CASES=$(ECO_CASES) SIM_TESTS="$(ECO_SIM_TESTS)" SIM_OUT=build/sim_eco

# The patched model's self-test, the patched cases against the patched generator and against
# release 2.1's cases, and the change's design and bench checks, as CI runs them.
test-eco: $(ECO_TREE)/.applied
	cd $(ECO_TREE) && python3 model/test_srx_model.py
	@rm -rf build/cases_check_eco && mkdir -p build/cases_check_eco/runs
	cd $(ECO_TREE) && python3 tests/cases/generate.py --out $(CURDIR)/build/cases_check_eco/runs > $(CURDIR)/build/cases_check_eco/log.txt
	@diff -r -q -x generate.py -x README.rst -x __pycache__ -x checks $(ECO_CASES) build/cases_check_eco/runs
	python3 $(ECO_TREE)/scripts/record_changes.py --before tests/cases --after $(ECO_CASES) --new capture_status
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_ci/$(TOP)_eco

# The partition is release 2.1's: its GDS must equal the one that release 2.1's commit builds. A GDS holds the time at which it was written, so the sum is taken with the dates
# of its headers set to zero.
CHAN_GDS_RELEASE_2_1 := signoff/start/$(CHAN)_release_2_1.gds.sha256
CHAN_GDS_CHECKED ?= $(B)/6_final.gds

check-chan-gds: $(CHAN_GDS_CHECKED)
	@built=$$(python3 flow/gds_sum.py $(CHAN_GDS_CHECKED) | cut -d' ' -f1); kept=$$(cut -d' ' -f1 $(CHAN_GDS_RELEASE_2_1)); \
	echo "$(CHAN) GDS $$built, release 2.1 $$kept"; \
	[ -n "$$built" ] && [ "$$built" = "$$kept" ] || { echo "$(CHAN): the GDS differs from release 2.1's"; exit 1; }

# the bad input: a copy of the GDS with one byte of its last structure's geometry changed
check-chan-gds-fault: $(B)/6_final.gds
	@mkdir -p build/checks/faults
	@cp $(B)/6_final.gds build/checks/faults/$(CHAN)_changed.gds
	@size=$$(stat -c %s build/checks/faults/$(CHAN)_changed.gds); \
	printf '\377' | dd of=build/checks/faults/$(CHAN)_changed.gds bs=1 seek=$$((size - 100)) conv=notrunc status=none
	@if $(MAKE) --no-print-directory check-chan-gds CHAN_GDS_CHECKED=build/checks/faults/$(CHAN)_changed.gds; then \
		echo "check-chan-gds: did not fail on a changed GDS"; exit 1; else echo "check-chan-gds: fails on a changed GDS"; fi

.PHONY: check-chan-gds-fault

# the changed region without the power grid, CAPTURE_CTRL's net and the tie net marked
eco-picture: $(E)/6_final.def $(E)/eco_record.txt
	@mkdir -p $(E)/logs
	LEVEL=$(TOP) BUILD_DIR=$(E) ECO_RECORD=$(E)/eco_record.txt PICTURE=$(PICTURE_DIR)/layout_eco.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_settings -threads $(THREADS) -exit flow/picture_eco.tcl > $(E)/logs/picture_eco.log 2>&1 \
		|| { tail -5 $(E)/logs/picture_eco.log; exit 1; }

.PHONY: eco-picture

# A spare buffer of the nearest group between CAPTURE_CTRL and the record's register, routed as
# the change was, as a trial on the changed top that leaves every build product as it is
spare-use-trial: $(E)/6_final.def
	@mkdir -p $(E)/trial
	cp $(E)/6_final.odb $(E)/6_final.def $(E)/rules.tcl $(E)/spare_cells.txt $(E)/trial/
	rm -rf $(E)/trial/views && cp -r $(E)/views $(E)/trial/views
	LEVEL=$(TOP) BUILD_DIR=$(E)/trial TRIAL_REPORT=$(E)/trial/spare_use_trial.txt $(PNR) flow/spare_use_trial.tcl \
		> $(E)/trial/spare_use_trial.log 2>&1 || { tail -25 $(E)/trial/spare_use_trial.log; exit 1; }
	python3 flow/eco_record.py --start $(E)/6_final.def --final $(E)/trial/spare_use_trial.def --out $(E)/trial/spare_use_record.txt
	head -3 $(E)/trial/spare_use_trial.txt

.PHONY: spare-use-trial
