TOP := srx_top
T := build/$(TOP)
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_FILES := $(wildcard designs/$(TOP).json)
TOP_RTL ?= $(if $(TOP_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_FILES)),rtl/srx_pkg.sv $(filter-out rtl/srx_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
TOP_LIMITS := signoff/$(TOP).limits.toml
TOP_COMMON := flow/setup.tcl flow/$(TOP).tcl $(T)/rules.tcl $(T)/views/srx_chan.lef $(T)/views/srx_chan_slow.lib

# The partition's views are its hand-off, which chan-views writes from its routed layout into
# this folder. A missing view is made that way; top-views refreshes them all.
VIEWS := $(T)/views
VIEW_CORNERS := slow typ fast
CHAN_GDS_FINAL := $(B)/6_final.gds

TOP_SUMS := $(T)/sums
top_sums = $(patsubst %,$(TOP_SUMS)/%.sha,$(1))
$(TOP_SUMS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

# One stage script in its own session of the router, with its log and run time.
define top_stage
@mkdir -p $(T)/logs
@echo "$(TOP): $(1)"
@start=$$(date +%s); \
LEVEL=$(TOP) BUILD_DIR=$(T) $(2) $(PNR) flow/$(1).tcl > $(T)/logs/$(1)$(3).log 2>&1 || { tail -25 $(T)/logs/$(1)$(3).log; exit 1; }; \
echo "$(TOP): $(1)$(3) took $$(( $$(date +%s) - start )) s" | tee -a $(T)/logs/times.txt
endef

.PHONY: top-views top-synth top-early top-floorplan top-place top-ci top-crossings top-congestion top-cts top-route top-gds top-signoff

# partition views
$(VIEWS)/srx_chan.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srx_chan_$(corner).lib):
	$(MAKE) chan-views

top-views: chan-views

# manufacturability rules for the top's layers, from the technology LEF
$(T)/rules.tcl $(T)/reserved.tcl $(T)/rules.json &: $(call top_sums,flow/rules.py $(TOP_LIMITS))
	python3 flow/rules.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --liberty $(CELL_LIB) \
		--limits $(TOP_LIMITS) --out $(T)

# synthesis, the partitions as black boxes timed by their slow view
$(T)/1_synth.v: $(call top_sums,$(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(VIEWS)/srx_chan_slow.lib)
	@mkdir -p $(T)/logs
	@echo "$(TOP): synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_MACROS="$(TOP_MACROS)" \
	SYNTH_BLOCK_LIBS=$(VIEWS)/srx_chan_slow.lib SYNTH_BLACKBOX=$(CHAN) SYNTH_RESETS="core_rst_n adc_rst_n" \
	SYNTH_OUT=$(T) THREADS=$(THREADS) $(TOP_SYNTH) > $(T)/logs/synthesis.log 2>&1 || { tail -25 $(T)/logs/synthesis.log; exit 1; }; \
	echo "$(TOP): synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(T)/logs/times.txt

$(T)/synth_report.txt: $(call top_sums,$(T)/1_synth.v flow/cell_report.py)
	python3 flow/cell_report.py $(T)/1_synth.v --lib $(CELL_LIB) $(foreach macro,$(TOP_MACROS),--lib $(call macro_lib,$(macro))) \
		--lib $(VIEWS)/srx_chan_slow.lib $(foreach macro,$(TOP_MACROS) $(CHAN),--macro $(macro)) --out $@

top-synth: $(T)/1_synth.v $(T)/synth_report.txt

# sign-off reads the partition's views at every corner
top-early: $(T)/1_synth.v top-views
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early/$(TOP)

# floorplan, scan flops and power grid
$(T)/2_1_floorplan.odb: $(call top_sums,$(T)/1_synth.v flow/srx_top_floorplan.tcl flow/frozen_pins.tcl signoff/start/$(TOP)_release_1_3.def $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_floorplan)

$(T)/2_2_scan_replace.odb: $(call top_sums,$(T)/2_1_floorplan.odb flow/scan_replace.tcl $(TOP_COMMON))
	$(call top_stage,scan_replace)

$(T)/2_3_power_grid.odb: $(call top_sums,$(T)/2_2_scan_replace.odb flow/srx_top_power_grid.tcl $(T)/reserved.tcl $(TOP_COMMON))
	$(call top_stage,srx_top_power_grid)

# spare cell groups over the column, placed and fixed before the placer runs
$(T)/2_4_spares.odb: $(call top_sums,$(T)/2_3_power_grid.odb flow/spares.tcl flow/spare_cells.tcl $(TOP_COMMON))
	$(call top_stage,spares)

top-floorplan: $(T)/2_4_spares.odb

# placement and the top's own scan chains, with the crossing count of every macro row
$(T)/3_1_global_place.odb: $(call top_sums,$(T)/2_4_spares.odb flow/global_place.tcl flow/signal_tree.tcl $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,global_place)

$(T)/3_2_scan_stitch.odb $(T)/3_2_scan_stitch.v $(T)/3_2_scan_stitch.def &: $(call top_sums,$(T)/3_1_global_place.odb flow/scan_stitch.tcl $(TOP_COMMON))
	$(call top_stage,scan_stitch)

$(T)/3_3_detail_place.odb $(T)/3_3_detail_place.def $(T)/spare_cells.txt &: $(call top_sums,$(T)/3_2_scan_stitch.odb flow/srx_top_detail_place.tcl flow/signal_tree.tcl flow/spare_cells.tcl flow/srx_top_clock_nets.tcl flow/clock_nets.tcl tools/router.tcl flow/unloaded_buffers.tcl $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_detail_place)

$(T)/crossings.txt: $(call top_sums,$(T)/3_3_detail_place.odb flow/srx_top_crossings.tcl $(TOP_COMMON))
	$(call top_stage,srx_top_crossings)

top-place: $(T)/3_3_detail_place.odb $(T)/crossings.txt

top-crossings: $(T)/crossings.txt

# trial global route of the placement, for its congestion
$(T)/congestion.rpt: $(call top_sums,$(T)/3_3_detail_place.odb flow/srx_top_congestion.tcl $(TOP_COMMON))
	$(call top_stage,srx_top_congestion)

top-congestion: $(T)/congestion.rpt

# constraints, macros and supplies of the stitched top, in each mode
$(T)/ci_%.pass: $(call top_sums,$(T)/3_2_scan_stitch.odb flow/ci_check.tcl $(TOP_COMMON) $(TOP_SDC))
	@echo "$(TOP): checks in mode $*"
	@LEVEL=$(TOP) BUILD_DIR=$(T) MODE=$* $(PNR) flow/ci_check.tcl > $(T)/logs/ci_$*.log 2>&1 || { tail -5 $(T)/logs/ci_$*.log; cat $(T)/ci_$*.txt; exit 1; }
	@cat $(T)/ci_$*.txt
	@touch $@

top-ci: $(T)/ci_func.pass $(T)/ci_shift.pass

# clock trees and the repair behind them
TOP_BACK := flow/srx_top_clock_nets.tcl flow/clock_nets.tcl tools/router.tcl flow/srx_top_corners.tcl

$(T)/4_1_clock_tree.odb: $(call top_sums,$(T)/3_3_detail_place.odb flow/srx_top_clock_tree.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_clock_tree)

$(T)/4_2_clock_repair.odb: $(call top_sums,$(T)/4_1_clock_tree.odb flow/srx_top_clock_repair.tcl flow/signal_tree.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_clock_repair)

top-cts: $(T)/4_2_clock_repair.odb

# routing
$(T)/5_1_global_route.odb: $(call top_sums,$(T)/4_2_clock_repair.odb flow/srx_top_global_route.tcl flow/srx_top_route_layers.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_global_route)

$(T)/5_2_antenna.odb: $(call top_sums,$(T)/5_1_global_route.odb flow/srx_top_antenna.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_antenna)

$(T)/5_3_detail_route.odb: $(call top_sums,$(T)/5_2_antenna.odb flow/srx_top_detail_route.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_detail_route)

# the last timing misses on extracted wires, as a scripted change of the routed database
$(T)/5_4_eco.odb: $(call top_sums,$(T)/5_3_detail_route.odb flow/srx_top_eco.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_eco)

$(T)/5_5_fill.odb: $(call top_sums,$(T)/5_4_eco.odb flow/fill.tcl $(TOP_COMMON))
	$(call top_stage,fill)

$(T)/6_final.odb $(T)/6_final.def $(T)/6_final.v $(T)/6_final_slow.spef $(T)/6_final_typ.spef $(T)/6_final_fast.spef &: \
		$(call top_sums,$(T)/5_5_fill.odb flow/srx_top_final.tcl flow/layout_rules.tcl $(TOP_BACK) $(TOP_COMMON) $(TOP_SDC))
	$(call top_stage,srx_top_final)

top-route: $(T)/6_final.def

# GDS from the DEF, with the kit's cells and SRAMs and the partition's own GDS
TOP_GDS_INPUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS) $(CHAN_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(T)/6_final.gds: $(call top_sums,$(T)/6_final.def flow/gds.py $(CHAN_GDS_FINAL))
	python3 flow/gds.py --def $(T)/6_final.def --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach macro,$(TOP_MACROS),--lef $(call macro_lef,$(macro))) \
		--lef $(VIEWS)/srx_chan.lef --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(foreach gds,$(TOP_GDS_INPUTS) $(CHAN_GDS_FINAL),--gds $(gds)) --top $(TOP) --out $@

top-gds: $(T)/6_final.gds

# A whole sign-off run of the top; the levels check reads the partition's own whole run.
top-signoff: $(T)/6_final.gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP) $(SIGNOFF_ARGS)
