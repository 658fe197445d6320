# Release 2.1.1: the period status record's CAPTURE_CTRL bit, a metal-only change on the routed
# top of release 2.1. The frozen flow builds $(T) as before, and the change starts from its final
# database in a folder of its own.
E := build/$(TOP)_eco
ECO_TREE ?= build/eco_tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

.PHONY: eco-apply eco-tree

# The patched tree: the checkout's files copied into the build folder, with every patch of eco/
# applied in name order. The copy can lie inside the checkout, where git would apply a patch to
# the checkout itself, so the patches go in by patch, which must apply every hunk exactly.
eco-apply:
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -c | tar -x -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
		echo "eco: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$patch || exit 1; \
	done

$(ECO_TREE)/.applied: $(call top_sums,$(ECO_PATCHES))
	$(MAKE) --no-print-directory eco-apply
	@touch $@

eco-tree: $(ECO_TREE)/.applied
