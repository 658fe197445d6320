# Hand-off views of both levels, from their final databases. The source folders are settable so
# that the views can be written from a copy of the layouts.
HANDOFF_DIR ?= build/handoff
HANDOFF_CHAN_BUILD ?= $(B)
HANDOFF_TOP_BUILD ?= $(T)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(TOP)/report.json
HANDOFF_CHECKS ?= runs/checks
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HC := $(HANDOFF_DIR)/$(CHAN)
HT := $(HANDOFF_DIR)/$(TOP)

# one hand-off script in its own session of the router: level $(1), build folder $(2), script $(3), log $(4), settings $(5)
define handoff_session
@echo "$(1): $(4)"
@LEVEL=$(1) BUILD_DIR=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) $(5) $(PNR) flow/$(3).tcl > $(HANDOFF_DIR)/$(1)/logs/$(4).log 2>&1 \
	|| { tail -5 $(HANDOFF_DIR)/$(1)/logs/$(4).log; exit 1; }
endef

# constraints of mode $(3) written out with numbers only, then read in a fresh session: level $(1), build folder $(2), partition models $(4)
define handoff_sdc
$(call handoff_session,$(1),$(2),handoff_sdc,sdc_$(3)_project,MODE=$(3) SDC=constraints/$(1)_$(3).sdc BLOCK_LIBS="$(4)" \
	REPORT=$(HANDOFF_DIR)/$(1)/work/sdc_$(3)_project.txt WRITE=$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc)
$(call handoff_session,$(1),$(2),handoff_sdc,sdc_$(3)_handoff,MODE=$(3) SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc BLOCK_LIBS="$(4)" \
	REPORT=$(HANDOFF_DIR)/$(1)/work/sdc_$(3)_handoff.txt)
endef

.PHONY: handoff handoff-views-$(CHAN) handoff-views-$(TOP) handoff-summary-$(CHAN) handoff-summary-$(TOP) handoff-fault \
	layout-pictures

# every level's views, then its summary, which fails on any view or report that is missing or failed
handoff:
	@status=0; \
	for level in $(CHAN) $(TOP); do \
		$(MAKE) --no-print-directory handoff-views-$$level || status=1; \
		$(MAKE) --no-print-directory handoff-summary-$$level || status=1; \
	done; \
	exit $$status

handoff-views-$(CHAN):
	@rm -rf $(HC) && mkdir -p $(HC)/logs $(HC)/work
	$(call handoff_session,$(CHAN),$(HANDOFF_CHAN_BUILD),handoff_abstract,abstract)
	$(call handoff_session,$(CHAN),$(HANDOFF_CHAN_BUILD),handoff_model,model_slow,CORNER=slow)
	$(call handoff_session,$(CHAN),$(HANDOFF_CHAN_BUILD),handoff_model,model_typ,CORNER=typ)
	$(call handoff_session,$(CHAN),$(HANDOFF_CHAN_BUILD),handoff_model,model_fast,CORNER=fast)
	$(call handoff_sdc,$(CHAN),$(HANDOFF_CHAN_BUILD),func)
	$(call handoff_sdc,$(CHAN),$(HANDOFF_CHAN_BUILD),shift)
	for corner in slow typ fast; do cp $(HANDOFF_CHAN_BUILD)/6_final_$$corner.spef $(HC)/$(CHAN)_$$corner.spef; done
	cp $(HANDOFF_CHAN_BUILD)/spare_cells.txt $(HC)/$(CHAN)_spare_cells.txt
	-$(HANDOFF_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_CHAN_BUILD)/6_final.gds --top $(CHAN) \
		--out $(HC)/$(CHAN).gds --report $(HC)/gds.txt > $(HC)/logs/gds.log 2>&1
	-python3 scripts/check_views.py --lef $(HC)/$(CHAN).lef --def $(HANDOFF_CHAN_BUILD)/6_final.def --tech-lef $(TECH_LEF) \
		--rules $(HANDOFF_CHAN_BUILD)/rules.json --out $(HC)/check_views.txt
	python3 flow/handoff_pins.py --def $(HANDOFF_CHAN_BUILD)/6_final.def --top $(CHAN) --out $(HC)/pins.rst
	python3 flow/handoff_pins.py --def $(HANDOFF_CHAN_BUILD)/6_final.def --top $(CHAN) --by-prefix --out $(HC)/pin_groups.rst

# The top's models and constraints read the partition's models from this hand-off, and its GDS
# must hold the partition's own GDS in every instance.
handoff-views-$(TOP):
	@rm -rf $(HT) && mkdir -p $(HT)/logs $(HT)/work
	$(call handoff_session,$(TOP),$(HANDOFF_TOP_BUILD),handoff_abstract,abstract)
	$(call handoff_session,$(TOP),$(HANDOFF_TOP_BUILD),handoff_model,model_slow,CORNER=slow BLOCK_LIBS=$(HC)/$(CHAN)_slow.lib)
	$(call handoff_session,$(TOP),$(HANDOFF_TOP_BUILD),handoff_model,model_typ,CORNER=typ BLOCK_LIBS=$(HC)/$(CHAN)_typ.lib)
	$(call handoff_session,$(TOP),$(HANDOFF_TOP_BUILD),handoff_model,model_fast,CORNER=fast BLOCK_LIBS=$(HC)/$(CHAN)_fast.lib)
	$(call handoff_sdc,$(TOP),$(HANDOFF_TOP_BUILD),func,$(HC)/$(CHAN)_slow.lib)
	$(call handoff_sdc,$(TOP),$(HANDOFF_TOP_BUILD),shift,$(HC)/$(CHAN)_slow.lib)
	for corner in slow typ fast; do cp $(HANDOFF_TOP_BUILD)/6_final_$$corner.spef $(HT)/$(TOP)_$$corner.spef; done
	cp $(HANDOFF_TOP_BUILD)/spare_cells.txt $(HT)/$(TOP)_spare_cells.txt
	-$(HANDOFF_PYTHON) flow/handoff_gds.py --gds $(HANDOFF_TOP_BUILD)/6_final.gds --top $(TOP) \
		--block $(CHAN)=$(HANDOFF_CHAN_BUILD)/6_final.gds --out $(HT)/$(TOP).gds --report $(HT)/gds.txt > $(HT)/logs/gds.log 2>&1
	-python3 scripts/check_views.py --lef $(HT)/$(TOP).lef --def $(HANDOFF_TOP_BUILD)/6_final.def --tech-lef $(TECH_LEF) \
		--rules $(HANDOFF_TOP_BUILD)/rules.json --out $(HT)/check_views.txt
	python3 flow/handoff_pins.py --def $(HANDOFF_TOP_BUILD)/6_final.def --top $(TOP) --block $(CHAN) --out $(HT)/pins.rst
	python3 flow/handoff_pins.py --def $(HANDOFF_TOP_BUILD)/6_final.def --top $(TOP) --by-prefix --out $(HT)/pin_groups.rst

# rules, sign-off, timing and power reports, and the list of views with their checks
handoff-summary-$(CHAN):
	python3 flow/handoff_report.py --level $(CHAN) --handoff $(HC) --build $(HANDOFF_CHAN_BUILD) \
		--manufacturing $(HANDOFF_CHECKS)/manufacturing_$(CHAN).txt --signoff $(HANDOFF_SIGNOFF)/$(CHAN)/report.json \
		--limits $(CHAN_LIMITS) --extra $(HANDOFF_CHECKS)/scan_shift_$(CHAN).txt

handoff-summary-$(TOP):
	python3 flow/handoff_report.py --level $(TOP) --handoff $(HT) --build $(HANDOFF_TOP_BUILD) \
		--manufacturing $(HANDOFF_CHECKS)/manufacturing_$(TOP).txt --signoff $(HANDOFF_TOP_SIGNOFF) \
		--limits $(TOP_LIMITS) $(foreach report,clock_latency flat_timing power_ratio clock_gated_share hold_buffer_area \
		channel_width scan_shift_$(TOP),--extra $(HANDOFF_CHECKS)/$(report).txt)

# The abstract check must fail on a copy of the partition's abstract with one pin moved, and on
# one with an obstruction over a reserved track.
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults

handoff-fault: $(HC)/$(CHAN).lef
	@mkdir -p $(HANDOFF_FAULTS)
	python3 flow/handoff_fault.py --lef $(HC)/$(CHAN).lef --rules $(HANDOFF_CHAN_BUILD)/rules.json --pin pass_start --out $(HANDOFF_FAULTS)
	@status=0; \
	for fault in moved_pin:"pin pass_start: DEF shape .* has no equal in the LEF" reserved_obstruction:"obstruction: .* of the reserved track at y = 21.000"; do \
		case=$${fault%%:*}; pattern=$${fault#*:}; \
		python3 scripts/check_views.py --lef $(HANDOFF_FAULTS)/$$case.lef --def $(HANDOFF_CHAN_BUILD)/6_final.def --tech-lef $(TECH_LEF) \
			--rules $(HANDOFF_CHAN_BUILD)/rules.json --out $(HANDOFF_FAULTS)/$$case.txt > /dev/null; result=$$?; \
		grep "^figure  fault" $(HANDOFF_FAULTS)/$$case.txt; \
		if [ $$result -eq 1 ] && grep -q "^result  FAIL" $(HANDOFF_FAULTS)/$$case.txt && grep -qE "$$pattern" $(HANDOFF_FAULTS)/$$case.txt; then \
			echo "check_views: fails on $$case"; else echo "check_views: did not fail on $$case (exit $$result)"; status=1; fi; \
	done; \
	exit $$status

$(HC)/$(CHAN).lef:
	$(MAKE) --no-print-directory handoff-views-$(CHAN)

# Layout pictures from the GDS, so that the partitions' cells and macros show in the top's.
PICTURE_DIR ?= doc
PICTURE_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PICTURE_WIDTH ?= 800

layout-pictures:
	@mkdir -p $(PICTURE_DIR)
	$(HANDOFF_PYTHON) flow/picture.py --gds $(HANDOFF_TOP_BUILD)/6_final.gds --top $(TOP) --layers $(PICTURE_LAYERS) \
		--width $(PICTURE_WIDTH) --out $(PICTURE_DIR)/layout.png
	$(HANDOFF_PYTHON) flow/picture.py --gds $(HANDOFF_CHAN_BUILD)/6_final.gds --top $(CHAN) --layers $(PICTURE_LAYERS) \
		--width $(PICTURE_WIDTH) --out $(PICTURE_DIR)/layout_chan.png

# the top without its power grid, with the spare cells and port buffers marked, the pin ends
# of the west and east channels with the port buffers, the spare groups and adc_clk's root buffer,
# and the scan_en and core reset trees
marked-pictures: $(T)/6_final.def
	@mkdir -p $(T)/logs $(PICTURE_DIR)
	LEVEL=$(TOP) BUILD_DIR=$(T) STAGE=6_final PICTURE=$(PICTURE_DIR)/layout_marked.png \
		PICTURE_WEST=$(PICTURE_DIR)/layout_west.png PICTURE_EAST=$(PICTURE_DIR)/layout_east.png \
		PICTURE_TREES=$(PICTURE_DIR)/layout_trees.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_settings -threads $(THREADS) -exit flow/picture_marks.tcl > $(T)/logs/picture_marks.log 2>&1 \
		|| { tail -5 $(T)/logs/picture_marks.log; exit 1; }

.PHONY: marked-pictures

# What each level's abstract and timing models change against an earlier release's hand-off, for
# the integration notes. The earlier views come from a build of that release's own commit.
VIEW_CHANGES_OLD ?=
VIEW_CHANGES_OLD_NAME ?= release 2.1.1
VIEW_CHANGES_NEW_NAME ?= release 2.2
VIEW_CHANGES_OUT ?= doc/view_changes_2_2

view-changes:
	@test -n "$(VIEW_CHANGES_OLD)" || { echo "view-changes: set VIEW_CHANGES_OLD to the earlier release's hand-off folder"; exit 1; }
	for level in $(CHAN) $(TOP); do \
		python3 flow/view_changes.py --level $$level --old $(VIEW_CHANGES_OLD)/$$level --new $(HANDOFF_DIR)/$$level \
			--old-name "$(VIEW_CHANGES_OLD_NAME)" --new-name "$(VIEW_CHANGES_NEW_NAME)" --out $(VIEW_CHANGES_OUT)_$$level.rst || exit 1; \
	done

.PHONY: view-changes
