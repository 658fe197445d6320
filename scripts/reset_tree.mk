# The released core reset: its cells from the synchronizer to every reset pin, flat, and its
# recovery and removal at the partition alone, at the top with the partition's models and flat.
RESET_TREE_OUT = $(CHECKS_BUILD)/reset_tree
RESET_TREE_CORNERS := slow fast
RESET_TREE_SCOPES := $(CHAN) $(TOP) flat
RESET_TREE_MAX_STAGES := 10
RESET_TREE_MIN_TOP_SETUP_NS := 0.70
RESET_TREE_MIN_FLAT_SETUP_NS := 0.45

RESET_LEVEL_ENV_$(CHAN) = LEVEL_TOP=$(CHAN) LEVEL_NETLIST=$(CHECKS_CHAN_NETLIST) LEVEL_MACROS="$(CHAN_MACROS)" LEVEL_MODELS= \
	LEVEL_SPEF=$(CHECKS_SPEF_DIR_CHAN)/$(CHECKS_STAGE)_@CORNER@.spef LEVEL_SDC=$(CHAN_SDC_FUNC)
RESET_LEVEL_ENV_$(TOP) = LEVEL_TOP=$(TOP) LEVEL_NETLIST=$(CHECKS_TOP_NETLIST) LEVEL_MACROS="$(TOP_MACROS)" \
	LEVEL_MODELS=$(VIEWS)/$(CHAN)_@CORNER@.lib LEVEL_SPEF=$(CHECKS_SPEF_DIR_TOP)/$(CHECKS_STAGE)_@CORNER@.spef \
	LEVEL_SDC=constraints/$(TOP)_func.sdc RESET_MODEL_PIN=$(CHAN)/core_rst_n

# one level in the timer: level $(1), corner $(2), report $(3)
define reset_level_session
@mkdir -p $(dir $(3))
@echo "reset_tree.tcl: $(1) at the $(2) corner"
@RESET_SCOPE=$(1) RESET_OUT=$(3) CORNER=$(2) $(RESET_LEVEL_ENV_$(1)) $(PNR) scripts/reset_tree.tcl > $(basename $(3)).log 2>&1 \
	|| { tail -5 $(basename $(3)).log; true; }
endef

RESET_TREE_REPORTS = $(foreach scope,$(RESET_TREE_SCOPES),$(foreach corner,$(RESET_TREE_CORNERS),$(RESET_TREE_OUT)/$(scope)_$(corner).txt))
RESET_TREE_ARGS = --top-netlist $(CHECKS_TOP_NETLIST) --block-netlist $(CHECKS_CHAN_NETLIST) --top $(TOP) --block $(CHAN) \
	$(foreach lib,$(CHECKS_LIBS),--liberty $(lib)) --max-stages $(RESET_TREE_MAX_STAGES) \
	--min-setup $(TOP) $(RESET_TREE_MIN_TOP_SETUP_NS) --min-setup flat $(RESET_TREE_MIN_FLAT_SETUP_NS)

.PHONY: checks-reset-tree checks-reset-tree-fault

checks-reset-tree:
	@rm -f $(RESET_TREE_REPORTS)
	@for corner in $(RESET_TREE_CORNERS); do for level in $(CHAN) $(TOP); do \
		$(CHECKS_MAKE) reset-tree-$$level-$$corner; done; $(CHECKS_MAKE) reset-tree-flat-$$corner; done
	python3 scripts/reset_tree.py $(RESET_TREE_REPORTS) $(RESET_TREE_ARGS) --out $(CHECKS_OUT)/reset_tree.txt

reset-tree-flat-%:
	$(call flat_session,$*,func,$(RESET_TREE_OUT)/flat_$*.txt,,scripts/reset_tree.tcl,RESET_SCOPE=flat RESET_OUT=$(RESET_TREE_OUT)/flat_$*.txt)

reset-tree-$(CHAN)-%:
	$(call reset_level_session,$(CHAN),$*,$(RESET_TREE_OUT)/$(CHAN)_$*.txt)

reset-tree-$(TOP)-%:
	$(call reset_level_session,$(TOP),$*,$(RESET_TREE_OUT)/$(TOP)_$*.txt)

# Bad inputs: a small top and partition whose deepest reset pin lies 11 cells below the
# synchronizer, and copies of this build's reports in which the flat slow corner has a negative
# recovery and one reset pin of the synchronizer at the top has no recovery check.
RESET_TREE_FAULTS = $(CHECKS_FAULTS)/reset_tree
RESET_TREE_CASE = $(CHECKS_CASES)/reset_tree

checks-reset-tree-fault:
	$(call expect_failure,python3 scripts/reset_tree.py --top-netlist $(RESET_TREE_CASE)/top.v --block-netlist $(RESET_TREE_CASE)/block.v \
		--top reset_top --block reset_block --liberty $(firstword $(CHECKS_LIBS)) --max-stages $(RESET_TREE_MAX_STAGES) --scopes \
		--out $(CHECKS_FAULTS)/reset_tree_cells.txt,$(CHECKS_FAULTS)/reset_tree_cells.txt,1 reset pins lie more than 10 cells below the synchronizer. the most 11 at u_part/deep_flop/RESET_B)
	@grep -q "1 of them held by tie cells" $(CHECKS_FAULTS)/reset_tree_cells.txt \
		|| { echo "reset_tree: the tied reset pin was not counted"; exit 1; }
	@rm -rf $(RESET_TREE_FAULTS)
	@for corner in $(RESET_TREE_CORNERS); do for scope in $(RESET_TREE_SCOPES); do \
		$(CHECKS_MAKE) reset-tree-$$scope-$$corner RESET_TREE_OUT=$(RESET_TREE_FAULTS); done; done
	@awk '/^recovery_worst / { $$2 = "-0.100" } /^recovery_negative / { $$2 = 1 } { print }' $(RESET_TREE_FAULTS)/flat_slow.txt \
		> $(RESET_TREE_FAULTS)/flat_slow.mutated && mv $(RESET_TREE_FAULTS)/flat_slow.mutated $(RESET_TREE_FAULTS)/flat_slow.txt
	@pin=$$(awk '/^removal_worst / { print $$3 }' $(RESET_TREE_FAULTS)/$(TOP)_slow.txt); \
	awk -v pin="$$pin" '/^recovery_timed / { $$2 -= 1 } { print } END { print "recovery_untimed " pin }' $(RESET_TREE_FAULTS)/$(TOP)_slow.txt \
		> $(RESET_TREE_FAULTS)/$(TOP)_slow.mutated && mv $(RESET_TREE_FAULTS)/$(TOP)_slow.mutated $(RESET_TREE_FAULTS)/$(TOP)_slow.txt; \
	echo "$$pin" > $(RESET_TREE_FAULTS)/untimed_pin.txt
	$(call expect_failure,python3 scripts/reset_tree.py $(subst $(RESET_TREE_OUT),$(RESET_TREE_FAULTS),$(RESET_TREE_REPORTS)) $(RESET_TREE_ARGS) \
		--out $(CHECKS_FAULTS)/reset_tree_timing.txt,$(CHECKS_FAULTS)/reset_tree_timing.txt,flat. slow: recovery -0.100 ns at)
	@grep -qF "$(TOP), slow: 1 reset pins of the synchronizer without a recovery check: $$(cat $(RESET_TREE_FAULTS)/untimed_pin.txt)" \
		$(CHECKS_FAULTS)/reset_tree_timing.txt || { echo "reset_tree: the untimed reset pin was not named"; exit 1; }
