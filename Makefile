SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# LEF views as sign-off reads them: the open flow's platform, and the kit for SRAMs that it lacks
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
macro_lef = $(firstword $(wildcard $(PLATFORM_LEF)/$(1).lef) $(KIT)/sg13g2_sram/lef/$(1).lef)

# channel partition
CHAN := srx_chan
B := build/$(CHAN)
CHAN_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist
CHAN_LIBS := $(CELL_LIB) $(foreach macro,$(CHAN_MACROS),$(call macro_lib,$(macro)))
CHAN_FILES := $(wildcard designs/$(CHAN).json)
CHAN_RTL ?= $(if $(CHAN_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_FILES)),rtl/srx_pkg.sv $(filter-out rtl/srx_pkg.sv,$(sort $(wildcard rtl/*.sv))))
CHAN_SDC_FUNC := constraints/$(CHAN)_func.sdc
CHAN_SDC := $(CHAN_SDC_FUNC) constraints/$(CHAN)_shift.sdc
CHAN_LIMITS := signoff/$(CHAN).limits.toml
FLOW_COMMON := flow/setup.tcl flow/$(CHAN).tcl $(B)/rules.tcl

# A stage reruns only when the content of one of its inputs changes: each input has a checksum
# file that is rewritten only when the sum differs, and the stages depend on those files. The sum
# is written under a name of its own first, since two runs of make can sum one file together.
SUMS := $(B)/sums
sums = $(patsubst %,$(SUMS)/%.sha,$(1))
$(SUMS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

FORCE:

# One stage script in its own session of the router, with its log and run time.
define stage
@mkdir -p $(B)/logs
@echo "$(CHAN): $(1)"
@start=$$(date +%s); \
LEVEL=$(CHAN) BUILD_DIR=$(B) $(PNR) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -25 $(B)/logs/$(1).log; exit 1; }; \
echo "$(CHAN): $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
endef

.PHONY: ci chan-elab chan-synth chan-floorplan chan-ci chan-place chan-equiv chan-early check-floorplan check-floorplan-fault \
	chan-route chan-gds chan-views chan-signoff

# continuous integration: the partition through scan stitching with its checks, equivalence,
# early sign-off and floorplan targets, then the top's synthesis and early sign-off
ci: chan-ci chan-equiv chan-early check-floorplan top-early

chan-elab:
	@mkdir -p $(B)
	$(ELABORATE) --top $(CHAN) $(foreach lib,$(CHAN_LIBS),--lib $(lib)) -o $(B)/elab.sv $(CHAN_RTL)

# manufacturability rules, from the technology LEF
$(B)/rules.tcl $(B)/reserved.tcl $(B)/rules.json &: $(call sums,flow/rules.py $(CHAN_LIMITS))
	python3 flow/rules.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --liberty $(CELL_LIB) \
		--limits $(CHAN_LIMITS) --out $(B)

# synthesis
$(B)/1_synth.v: $(call sums,$(CHAN_RTL) tools/synth.tcl $(CHAN_SDC_FUNC))
	@mkdir -p $(B)/logs
	@echo "$(CHAN): synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=$(CHAN) SYNTH_RTL="$(CHAN_RTL)" SYNTH_SDC=$(CHAN_SDC_FUNC) SYNTH_MACROS="$(CHAN_MACROS)" SYNTH_RESETS=core_rst_n \
	SYNTH_OUT=$(B) THREADS=$(THREADS) $(SYNTH) > $(B)/logs/synthesis.log 2>&1 || { tail -25 $(B)/logs/synthesis.log; exit 1; }; \
	echo "$(CHAN): synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt

$(B)/synth_report.txt: $(call sums,$(B)/1_synth.v flow/cell_report.py)
	python3 flow/cell_report.py $(B)/1_synth.v $(foreach lib,$(CHAN_LIBS),--lib $(lib)) \
		$(foreach macro,$(CHAN_MACROS),--macro $(macro)) --margin 4.8 3.78 --out $@

chan-synth: $(B)/1_synth.v $(B)/synth_report.txt

# floorplan, scan flops and power grid
$(B)/2_1_floorplan.odb: $(call sums,$(B)/1_synth.v flow/floorplan.tcl flow/frozen_pins.tcl signoff/start/$(CHAN)_release_1_3.def $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,floorplan)

$(B)/2_2_scan_replace.odb: $(call sums,$(B)/2_1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON))
	$(call stage,scan_replace)

$(B)/2_3_power_grid.odb: $(call sums,$(B)/2_2_scan_replace.odb flow/power_grid.tcl $(B)/reserved.tcl $(FLOW_COMMON))
	$(call stage,power_grid)

# spare cell groups, placed and fixed before the placer runs
$(B)/2_4_spares.odb $(B)/spare_cells.txt &: $(call sums,$(B)/2_3_power_grid.odb flow/spares.tcl flow/spare_cells.tcl $(FLOW_COMMON))
	$(call stage,spares)

chan-floorplan: $(B)/2_4_spares.odb

# placement
$(B)/3_1_global_place.odb: $(call sums,$(B)/2_4_spares.odb flow/global_place.tcl flow/signal_tree.tcl $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,global_place)

$(B)/3_2_scan_stitch.odb $(B)/3_2_scan_stitch.v $(B)/3_2_scan_stitch.def &: $(call sums,$(B)/3_1_global_place.odb flow/scan_stitch.tcl flow/signal_tree.tcl $(FLOW_COMMON))
	$(call stage,scan_stitch)

$(B)/3_3_detail_place.odb $(B)/3_3_detail_place.def &: $(call sums,$(B)/3_2_scan_stitch.odb flow/detail_place.tcl flow/unloaded_buffers.tcl $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,detail_place)

chan-place: $(B)/3_3_detail_place.odb

# the continuous-integration flow: constraints, macros and supplies of the stitched placement
$(B)/ci_%.pass: $(call sums,$(B)/3_2_scan_stitch.odb flow/ci_check.tcl $(FLOW_COMMON) $(CHAN_SDC))
	@echo "$(CHAN): checks in mode $*"
	@LEVEL=$(CHAN) BUILD_DIR=$(B) MODE=$* $(PNR) flow/ci_check.tcl > $(B)/logs/ci_$*.log 2>&1 || { tail -5 $(B)/logs/ci_$*.log; cat $(B)/ci_$*.txt; exit 1; }
	@cat $(B)/ci_$*.txt
	@touch $@

chan-ci: $(B)/ci_func.pass $(B)/ci_shift.pass

chan-equiv: $(B)/3_2_scan_stitch.v $(B)/1_synth.v
	$(call EQUIVALENCE,$(realpath $(B))/equiv,$(B),$(B)/3_2_scan_stitch.v,$(CHAN),$(CHAN_LIBS),$(CHAN_RTL),core_clk,scan_out)

chan-early: $(B)/3_2_scan_stitch.def
	signoff run signoff/$(CHAN).toml --early $< --out build/signoff_early/$(CHAN)

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(B)/3_2_scan_stitch.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	$(foreach macro,$(CHAN_MACROS),--lef $(call macro_lef,$(macro))) --rules $(B)/rules.json \
	--settings flow/$(CHAN).tcl --limits $(CHAN_LIMITS) $(foreach lib,$(CHAN_LIBS),--liberty $(lib))

check-floorplan: $(B)/3_2_scan_stitch.def $(B)/rules.json
	$(CHECK_FLOORPLAN)

# The same check must fail on a planted Metal5 strap 1.48 um wide, which leaves 0.21 um to a reserved track,
# and on a planted gate on scan_en's pin net that drives nine buffers.
check-floorplan-fault: $(B)/3_2_scan_stitch.def $(B)/rules.json
	@$(CHECK_FLOORPLAN) --plant reserved_strap > $(B)/check_floorplan_fault.txt; status=$$?; \
	grep "^FAIL" $(B)/check_floorplan_fault.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  no Metal5 shape on or within" $(B)/check_floorplan_fault.txt; then \
		echo "the planted strap was found"; else echo "the planted strap was not found"; exit 1; fi
	@$(CHECK_FLOORPLAN) --plant scan_gate_fanout > $(B)/check_floorplan_fault_gate.txt; status=$$?; \
	grep "^FAIL" $(B)/check_floorplan_fault_gate.txt; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  scan_en drives a tree .*first planted_net (9)" $(B)/check_floorplan_fault_gate.txt; then \
		echo "the planted gate's fanout was found"; else echo "the planted gate's fanout was not found"; exit 1; fi

# clock tree and post-tree repair
CHAN_BACK := flow/clock_nets.tcl tools/router.tcl flow/corners.tcl flow/layout_rules.tcl

$(B)/4_1_clock_tree.odb: $(call sums,$(B)/3_3_detail_place.odb flow/clock_tree.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,clock_tree)

$(B)/4_2_clock_repair.odb: $(call sums,$(B)/4_1_clock_tree.odb flow/clock_repair.tcl flow/signal_tree.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,clock_repair)

# routing
$(B)/5_1_global_route.odb: $(call sums,$(B)/4_2_clock_repair.odb flow/global_route.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,global_route)

$(B)/5_2_antenna.odb: $(call sums,$(B)/5_1_global_route.odb flow/antenna_repair.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,antenna_repair)

$(B)/5_3_detail_route.odb: $(call sums,$(B)/5_2_antenna.odb flow/detail_route.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,detail_route)

# the last timing misses on extracted wires, as a scripted change of the routed database
$(B)/5_4_eco.odb: $(call sums,$(B)/5_3_detail_route.odb flow/eco.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,eco)

$(B)/5_5_fill.odb: $(call sums,$(B)/5_4_eco.odb flow/fill.tcl flow/layout_rules.tcl $(FLOW_COMMON))
	$(call stage,fill)

$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final_slow.spef $(B)/6_final_typ.spef $(B)/6_final_fast.spef &: \
		$(call sums,$(B)/5_5_fill.odb flow/final.tcl $(CHAN_BACK) $(FLOW_COMMON) $(CHAN_SDC_FUNC))
	$(call stage,final)

chan-route: $(B)/6_final.def

# GDS from the DEF, with the kit's cells and the macro
CHAN_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(CHAN_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(B)/6_final.gds: $(call sums,$(B)/6_final.def flow/gds.py)
	python3 flow/gds.py --def $(B)/6_final.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach macro,$(CHAN_MACROS),--lef $(call macro_lef,$(macro))) \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(foreach gds,$(CHAN_GDS),--gds $(gds)) --top $(CHAN) --out $@

chan-gds: $(B)/6_final.gds

# Hand-off views, each corner's timing model in a session of its own. The abstract and the
# models go where the top's flow and sign-off read them.
CHAN_VIEWS := $(B)/views
TOP_VIEWS := build/srx_top/views

$(CHAN_VIEWS)/srx_chan_%.lib: $(call sums,$(B)/6_final.odb $(B)/6_final_%.spef flow/views.tcl flow/$(CHAN).tcl $(CHAN_SDC_FUNC))
	@mkdir -p $(CHAN_VIEWS) $(B)/logs
	@echo "$(CHAN): views at the $* corner"
	@CORNER=$* VIEW_DIR=$(CHAN_VIEWS) LEVEL=$(CHAN) BUILD_DIR=$(B) $(PNR) flow/views.tcl > $(B)/logs/views_$*.log 2>&1 || { tail -25 $(B)/logs/views_$*.log; exit 1; }

$(CHAN_VIEWS)/srx_chan.lef: $(CHAN_VIEWS)/srx_chan_slow.lib

.SECONDARY: $(foreach corner,slow typ fast,$(SUMS)/$(B)/6_final_$(corner).spef.sha)

chan-views: $(foreach corner,slow typ fast,$(CHAN_VIEWS)/srx_chan_$(corner).lib) $(CHAN_VIEWS)/srx_chan.lef $(B)/6_final.gds
	cp $(B)/6_final.v $(CHAN_VIEWS)/srx_chan.v
	cp $(B)/6_final.gds $(CHAN_VIEWS)/srx_chan.gds
	for corner in slow typ fast; do cp $(B)/6_final_$$corner.spef $(CHAN_VIEWS)/srx_chan_$$corner.spef; done
	cp $(CHAN_SDC) $(CHAN_VIEWS)/
	mkdir -p $(TOP_VIEWS)
	cp $(CHAN_VIEWS)/srx_chan.lef $(foreach corner,slow typ fast,$(CHAN_VIEWS)/srx_chan_$(corner).lib) $(TOP_VIEWS)/

# the whole sign-off run of the partition
SIGNOFF_JOBS ?= 6

chan-signoff: $(B)/6_final.def $(B)/6_final.gds
	signoff run signoff/$(CHAN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(CHAN) $(SIGNOFF_ARGS)

include flow/srx_top.mk
include flow/eco.mk

# A spare flop's clock on its nearest leaf, at each level, as a trial on the final layout that
# leaves every build product as it is
.PHONY: spare-clock-trial
spare-clock-trial:
	@for level in $(CHAN) $(TOP); do \
		LEVEL=$$level BUILD_DIR=build/$$level TRIAL_REPORT=build/$$level/spare_clock_trial.txt $(PNR) flow/spare_clock_trial.tcl \
			> build/$$level/logs/spare_clock_trial.log 2>&1 || { tail -25 build/$$level/logs/spare_clock_trial.log; exit 1; }; \
		head -15 build/$$level/spare_clock_trial.txt; \
	done
include scripts/checks.mk

# the test command of the README, which CI runs
.PHONY: test test-model test-cases test-signoff test-long test-long-fault

test: test-model test-cases test-signoff test-long ci check-floorplan-fault

test-model:
	python3 model/test_srx_model.py

# the committed cases must equal what the generator writes now
test-cases:
	@rm -rf build/cases_check && mkdir -p build/cases_check/runs
	python3 tests/cases/generate.py --out build/cases_check/runs > build/cases_check/log.txt
	@diff -r -q -x generate.py -x README.rst -x __pycache__ -x checks tests/cases build/cases_check/runs

# The change's patched copy and its design and bench checks go beside the base levels' runs.
test-signoff:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory test-eco > build/test_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/srx_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/srx_top || status=1; \
	signoff run signoff/srx_chan.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/srx_chan || status=1; \
	wait $$eco || status=1; \
	cat build/test_eco.log; \
	exit $$status

# The runs that the sign-off bench can't take (sample_count counts past 2^16 samples twice) on
# release 2.1's RTL and on the patched RTL, and then on each fault copy, which must fail.
LONG_FAULTS := $(sort $(wildcard tests/cases/checks/sample_count/*.patch))

test-long: $(ECO_TREE)/.applied
	@status=0; \
	$(MAKE) --no-print-directory sim-long SIM_OUT=build/sim_long || status=1; \
	$(MAKE) --no-print-directory sim-long SIM_RTL="$(ECO_RTL)" SIM_CASES=$(ECO_CASES) SIM_OUT=build/sim_long_eco || status=1; \
	$(MAKE) --no-print-directory test-long-fault || status=1; \
	exit $$status

# Bad inputs: copies of the RTL with a fault in the sample number's carry. Each must fail a long
# run with BENCH FAIL, not pass or stop without a verdict.
test-long-fault:
	@test -n "$(LONG_FAULTS)" || { echo "no fault copies in tests/cases/checks/sample_count"; exit 1; }
	@status=0; for patch in $(LONG_FAULTS); do \
		name=$$(basename $$patch .patch); dir=build/long_faults/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && patch -s -p1 --fuzz=0 -d $$dir < $$patch \
			|| { echo "$$name: the fault does not apply"; status=1; continue; }; \
		if $(MAKE) --no-print-directory sim-long SIM_RTL="$(addprefix $$dir/,$(SIM_RTL))" SIM_OUT=$$dir/sim; then \
			echo "$$name: the long runs pass on this fault"; status=1; \
		elif grep -q 'BENCH FAIL' $$dir/sim/logs/*/*.log; then \
			echo "$$name: the long runs fail on this fault, as they must"; \
		else echo "$$name: the long runs stopped with no BENCH FAIL"; status=1; fi; \
	done; exit $$status

# layout picture of the README, from the top's latest placed or routed DEF
PICTURE_STAGE ?= 6_final
.PHONY: picture
picture: build/srx_top/$(PICTURE_STAGE).def
	@mkdir -p build/picture
	LEVEL=srx_top BUILD_DIR=build/srx_top STAGE=$(PICTURE_STAGE) PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > build/picture/log.txt 2>&1

# Every level from a clean checkout to GDS and the sign-off command on each. The period status
# record's CAPTURE_CTRL bit is a scripted change on the routed top, so the top's run judges the
# changed top. The partition's
# whole run goes first while the top is built and changed, and is marked as ended, since the top's
# run reads its report. The top's run and the project's own checks then go side by side. The
# status of each part is kept, so one miss stops nothing.
CHAN_SIGNOFF_ENDED := build/signoff/$(CHAN).ended
TOP_BUILT := build/signoff/$(TOP).built
.PHONY: signoff release
signoff:
	@rm -f $(CHAN_SIGNOFF_ENDED) $(TOP_BUILT)
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory chan-views || status=1; \
	( $(MAKE) --no-print-directory chan-signoff; status=$$?; touch $(CHAN_SIGNOFF_ENDED); exit $$status ) & chan=$$!; \
	$(MAKE) --no-print-directory check-chan-gds || status=1; \
	$(MAKE) --no-print-directory eco-gds eco-record || status=1; \
	$(MAKE) --no-print-directory top-frozen || status=1; \
	touch $(TOP_BUILT); \
	wait $$chan || status=1; \
	$(MAKE) --no-print-directory checks-eco > build/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	wait $$checks || status=1; \
	cat build/checks.log; \
	exit $$status

# The change is judged against the top before it, and that top against release 1.3's interface.
.PHONY: top-frozen
top-frozen: $(T)/6_final.def
	signoff run signoff/$(TOP).toml --only frozen --out build/signoff/$(TOP)_frozen

# The release: make signoff from a clean build, the sign-off command's release run of the
# partition and of the changed top, each in a folder of its own, once the top is changed and the
# partition's whole run has ended (the top's runs read its finished report), and then the
# hand-off views of the changed top.
RELEASE_OUT := build/signoff_release
RELEASE_LOGS := build/release
release_step = ( $(1) > $(RELEASE_LOGS)/$(2).log 2>&1; echo $$? > $(RELEASE_LOGS)/$(2).exit )

release:
	@rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	@rm -f $(CHAN_SIGNOFF_ENDED) $(TOP_BUILT)
	@$(call release_step,$(MAKE) --no-print-directory signoff,signoff) & \
	while { [ ! -f $(CHAN_SIGNOFF_ENDED) ] || [ ! -f $(TOP_BUILT) ]; } && [ ! -f $(RELEASE_LOGS)/signoff.exit ]; do sleep 20; done; \
	$(call release_step,signoff run signoff/$(CHAN).toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(CHAN),chan_release) & \
	$(call release_step,signoff run $(ECO_SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(TOP)_eco,top_release) & \
	wait
	@$(call release_step,$(MAKE) --no-print-directory handoff HANDOFF_TOP_BUILD=$(E) HANDOFF_TOP_SIGNOFF=build/signoff/$(TOP)_eco/report.json,handoff)
	@status=0; for step in signoff chan_release top_release handoff; do \
		echo "$$step: exit $$(cat $(RELEASE_LOGS)/$$step.exit)"; \
		[ "$$(cat $(RELEASE_LOGS)/$$step.exit)" = 0 ] || status=1; \
	done; \
	grep -h '^SIGNOFF' $(RELEASE_LOGS)/*.log; \
	exit $$status

-include flow/handoff.mk
