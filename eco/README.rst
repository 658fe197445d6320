ECO patches
===========

This folder holds the RTL and testbench changes of an ECO, one patch per change, in the form that ``git diff`` writes from the project's root (paths with ``a/`` and ``b/``). The frozen tree stays as it is. ``make eco-apply`` copies the tree of the last commit (``ECO_BASE``) to ``build/eco_tree`` (``ECO_TREE``) and applies every ``eco/*.patch`` there in name order, and it stops on a patch that does not apply. Names start with a four-digit number, which sets that order.

The layout side of an ECO is a script on the routed database, ``flow/eco.tcl`` for the partition and ``flow/srx_top_eco.tcl`` for the top, as described in `Suwannee-RX integration notes`, section *ECOs*. No patch exists yet.
