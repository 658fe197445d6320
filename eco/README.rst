ECO patches
===========

This folder holds the RTL and testbench changes of an ECO, one patch per change, in the form that ``git diff`` writes from the project's root (paths with ``a/`` and ``b/``). The frozen tree stays as it is. ``make eco-apply`` copies the tree of the last commit (``ECO_BASE``) to ``build/eco_tree`` (``ECO_TREE``) and applies every ``eco/*.patch`` there in name order, and it stops on a patch that does not apply. Names start with a four-digit number, which sets that order. ``make eco-tree`` does the same whenever a patch has changed.

The layout side of an ECO is a script on the routed database of the frozen level, which starts from that level's final database in a folder of its own and leaves the frozen build as it is (`Suwannee-RX integration notes`, section *ECOs*).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - patch
     - change
   * - ``0001-spectrum-inversion-rtl.patch``
     - release 1.2: the top register CAPTURE_CTRL and the negation of Q in the capture path
   * - ``0002-spectrum-inversion-test.patch``
     - release 1.2: the reference model and the generator learn CAPTURE_CTRL, and the ``spectrum`` case
   * - ``0003-spectrum-inversion-reset-test.patch``
     - release 1.2.1: the ``config`` case's records of release 1.2, and the ``spectrum`` case with a core reset while the setting is 1 and a period start timed to the cycle between two sample reads, which the model now places by cycles

The layout script of release 1.2 is ``flow/srx_top_spectrum_eco.tcl`` on the top, run by ``flow/eco.mk`` into ``build/srx_top_eco``. Release 1.3 has no patch. Its change is physical only, the input buffer of ``adc_rst_n`` and that reset's wire routed again, by ``flow/srx_top_reset_eco.tcl`` on the final database of release 1.2.1's ECO, run by ``flow/eco.mk`` into ``build/srx_top_reset_eco``.
